Run 024: release 1.1.1
======================

Run 024 is one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``5b8e0b2`` with an empty build folder, at 4 threads. That commit holds the flow of run 023 and the figures that run 023 recorded. It took 79 minutes (12:38 to 13:57). All six configurations reached SIGNOFF PASS with the release bars, each ``record`` check compared the level's figures with those of run 023 and passed, the own checks of both steppings passed, the top's other bump alignments read less than the held one, every spoilt case of ``make check-cases`` failed its check, and the hand-off views of all six configurations were collected (16 files each). Every level's ``6_final.def``, A and B, has the SHA-256 of run 023's.

Closing lines
-------------

::

   count_changes: PASS, 40 changes (0.23%), SLVT 5.20%, hold buffers 2.63%
   count_changes: PASS, 28 changes (0.10%), SLVT 3.41%, hold buffers 1.50%
   count_changes: PASS, 80 changes (0.65%), SLVT 3.25%, hold buffers 4.58%
   SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_reduce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS spmv_lane_b: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS spmv_reduce_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_top_b: 32 passed; not applicable: antenna, rebuilt
   check-flat-timing: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 16 s)
   check-targets spmv_top: PASS, utilization 83.7% (strips west 38.2%, east 9.2%, south 45.5%), SLVT 3.3%, hold buffers 4.4%, clock skew 52.8 ps (10 s)
   checks: PASS
   check-flat-timing b stepping: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 24 s)
   checks-b: PASS
   ir alignments: PASS
   handoff spmv_top: 16 files in build/handoff/spmv_top
   handoff spmv_top_b: 16 files in build/handoff/spmv_top_b
   clock_slew: PASS
   signoff: PASS

``make check-cases`` ended the run and passed, with each spoilt case failing its own check, among them:

::

   bump_pattern: FAIL, the [power] table of build/checks/cases/bump_shift_misstated.toml is not the one for the die of build/spmv_top/6_final.def ...
   check_port_cells: FAIL, 1 port cells more than 16 um from their pins
   xy           FAIL, the configuration holds xy (1.3829%), but nominal reads more
   spef_replace: FAIL, a reads 5.000 fF after the second file, not 2.000 fF
   count_changes: FAIL, 2 added, resized or swapped, 16.67% of 12 instances, at most 4%; 1 frozen instances moved or removed, ...

The figures are those of run 023 (``runs/023-record-1.1.1.rst``), to which the ``record`` check held them. The layout pictures in ``doc/images`` were drawn from this run's build (``make final`` and, for the placed levels, ``make image``).

Not run or not judged here
--------------------------

CI (``.ci/run``) is run apart from this run, in its own clone. The top's hold cells were not counted by path group.
