Run 017: release 1.0.1
======================

Release 1.0.1 was signed off by one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``f3ba0ef`` with an empty build folder, at 4 threads, in 70 minutes, with SIGNOFF PASS at all six configurations, the project's own checks of both steppings passing and the hand-off views collected. Every sign-off run had the release bars, and the ``record`` check compared each level's figures with ``runs/signoff.csv`` of run 016 (16 or 17 figures at each configuration, all within 2%). The layouts are those of run 016, built again from the committed files; the commits after ``51bc673`` add the ``scan_en`` check and documents only.

Closing lines
-------------

::

   count_changes: PASS, 83 changes (0.48%), SLVT 3.04%, hold buffers 3.26%
   count_changes: PASS, 64 changes (0.23%), SLVT 3.63%, hold buffers 2.11%
   count_changes: PASS, 32 changes (0.26%), SLVT 4.14%, hold buffers 4.37%
   SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_reduce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS spmv_lane_b: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS spmv_reduce_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_top_b: 32 passed; not applicable: antenna, rebuilt
   check-flat-timing: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 30 s)
   check-floorplan spmv_top: 25 passed, 0 failed (build/checks/spmv_top/floorplan.txt)
   check-scan-enable spmv_top: PASS
   checks: PASS
   check-scan spmv_top_b: PASS, 12 chains of 20841 flops in all (1390 to 2591) shifted with the recorded length and inversion in 5197 cycles (5 s)
   check-reset spmv_top (netlist, b stepping): PASS, 47 control outputs known at edges 6 to 40 after the release of rst_n, all of them from edge 1 (1 s)
   check-flat-timing b stepping: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 21 s)
   check-floorplan spmv_top_b: 25 passed, 0 failed (build/checks/b/spmv_top/floorplan.txt)
   check-scan-enable spmv_top_b: PASS
   checks-b: PASS
   handoff spmv_top: 16 files in build/handoff/spmv_top
   handoff spmv_top_b: 16 files in build/handoff/spmv_top_b
   clock_slew: PASS
   signoff: PASS

The scan, reset, targets and ``scan_en`` lines of the other levels passed as in run 016, and each of the six hand-off folders holds 16 files. The clock slew report and the SRAM report gave the figures of run 016.

Mutants at a release
--------------------

Without the lane's own testbench, the lane's mutants are judged by the top-level testbench alone: 96.7% of all mutants and 85.0% of the control mutants (bars 85% and 70%), with the four survivors of release 1.0 (``cmd_out_row[7]`` and ``cmd_out_last`` inverted, ``prod_fwd_valid`` inverted, the slot gate's enable stuck at 1), which no input at the engine's ports can tell from the design (run 014).

Not run here
------------

``make check-cases`` is not part of ``make signoff``; it passed on the layouts of run 016 (run 016's record). CI ran in a fresh clone with an empty HOME after this run, alone on the machine.
