Run 003: the throughput fault and the check that catches it
===========================================================

Sign-off must show that its checks would catch a design that loses throughput. The fault patch ``tests/faults/row_end_bubble.patch`` makes the issue control of the top leave one idle cycle after every row end. It changes no result, only the cycle counts, so the reference model cannot see it.

The first configuration named the throughput goal as the check that must fail (commit ``745bb89``). Sign-off refused it, because a goal is not a check that can catch a fault:

::

   ERROR faults       0 of 1 items passed, 1 s
           error row_end_bubble: fails = 'goals' is not a check that can catch a fault

The bench was then run by hand with the patch applied, to see what fails. The cycle check of ``+test=reclose`` fails on the banded rows closed within a block, and the workload's throughput figure drops below the goal:

::

   fail run/test=reclose: BENCH FAIL, after: error at cycle 5566: cycle count of banded,
        rows closed in block: 455 cycles, allowed 448
   fail bench_run_throughput_pct: 88.966 (at least 100)

The fault now names the bench as the check that must fail (commit ``b7518f8``), and the reason stays in the configuration as a comment. A run of the faults check alone on that commit caught the fault in ``+test=reclose``. The top's first whole run of run 005 passed its faults check again.

=============================  ==============  ==============
Figure                         Design          With the fault
=============================  ==============  ==============
``run_throughput_pct``         100             88.966
``+test=reclose``, banded      at most 448     455 cycles
``bench_cycles``               6,802           7,564
=============================  ==============  ==============

The throughput goal is not itself tied to the fault. A fault that lowered the throughput figure without breaking a cycle count of the bench would still fail the goal in every whole run, but not the faults check.
