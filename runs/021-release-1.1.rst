Run 021: release 1.1
====================

Release 1.1 was signed off by one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``432a34f`` with an empty build folder, at 4 threads, in 66 minutes, with SIGNOFF PASS at all six configurations, the project's own checks of both steppings passing and the hand-off views collected. Every sign-off run had the release bars, and the ``record`` check compared each level's figures with ``runs/signoff.csv`` of run 020 (14 or 15 figures at each configuration, all within 2%). The layouts are those of run 020, built again from the committed files; the commits between ``c4bd803`` and ``432a34f`` add documents and run 020's figures only.

Closing lines
-------------

::

   count_changes: PASS, 147 changes (0.83%), SLVT 2.86%, hold buffers 3.44%
   count_changes: PASS, 289 changes (1.06%), SLVT 3.10%, hold buffers 2.36%
   count_changes: PASS, 0 changes (0.00%), SLVT 4.21%, hold buffers 4.51%
   SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_reduce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS spmv_lane_b: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS spmv_reduce_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_top_b: 32 passed; not applicable: antenna, rebuilt
   check-flat-timing: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 21 s)
   check-floorplan spmv_top: 25 passed, 0 failed (build/checks/spmv_top/floorplan.txt)
   bump_pattern: PASS, signoff/spmv_top.toml has the bumps of a 271.728 x 187.92 um die (260 source points on 2 rails)
   check-targets spmv_top: PASS, utilization 83.6% (strips west 38.0%, east 8.4%, south 45.1%), SLVT 4.2%, hold buffers 4.5%, clock skew 22.2 ps (7 s)
   checks: PASS
   check-scan spmv_top_b: PASS, 12 chains of 20841 flops in all (1390 to 2591) shifted with the recorded length and inversion in 5197 cycles (6 s)
   check-reset spmv_top (netlist, b stepping): PASS, 47 control outputs known at edges 6 to 40 after the release of rst_n, all of them from edge 1 (1 s)
   check-flat-timing b stepping: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 24 s)
   check-floorplan spmv_top_b: 25 passed, 0 failed (build/checks/b/spmv_top/floorplan.txt)
   bump_pattern: PASS, signoff/spmv_top_b.toml has the bumps of a 271.728 x 187.92 um die (260 source points on 2 rails)
   checks-b: PASS
   handoff spmv_top: 16 files in build/handoff/spmv_top
   handoff spmv_top_b: 16 files in build/handoff/spmv_top_b
   clock_slew: PASS
   signoff: PASS

At the release the lane's mutants count on the top-level testbench alone: 96.7% of 30 and 85.0% of 20 in control, against 85% and 70%, with the same four survivors as in release 1.0.1. The reduce's are 96.7% and 100%, the top's 100% and 100%. Each hand-off folder holds 16 views and its ``MANIFEST.txt``.

Not run or not judged here
--------------------------

- ``make check-cases`` is not part of ``make signoff`` and did not run in this clone; it passed in the development build of run 019 on the same layouts.
- CI ran after this run, alone on the machine.
