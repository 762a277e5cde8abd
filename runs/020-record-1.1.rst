Run 020: the floorplan of release 1.1, recorded
===============================================

Run 020 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``c4bd803`` with an empty build folder, at 4 threads, on the floorplan of run 019: both partitions sized for 70%, the lane's SRAMs in one row with its edge pins below them, all lanes in R0, the reduce's register files with straps of their own, the top's east strip at 4.32 um, its bumps written for its die, and the B ECO's margin of 5 ps in the reduce. It took 61 minutes. All six configurations reached SIGNOFF PASS, the own checks of both steppings passed, the hand-off views were collected, and the figures were written to ``runs/signoff.csv``. Its layouts are byte for byte those of run 019's development build (equal SHA-256 of each level's ``6_final.def``).

Two earlier starts of this run were stopped. The first (on ``aa732f4``) read the top's bumps of a narrower die (run 019, The top's bumps). The second (on ``c4bd803``) ran out of disk: ``spmv_lane_b``'s ``faults`` check could not copy the project (``No space left on device``), and the targets check then found no parasitics. Old clones under the machine's cache were removed, and the run was started again from the beginning in a new clone.

Closing lines
-------------

::

   count_changes: PASS, 147 changes (0.83%), SLVT 2.86%, hold buffers 3.44%
   count_changes: PASS, 289 changes (1.06%), SLVT 3.10%, hold buffers 2.36%
   count_changes: PASS, 0 changes (0.00%), SLVT 4.21%, hold buffers 4.51%
   SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_reduce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS spmv_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS spmv_reduce_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_top_b: 31 passed; not applicable: antenna, rebuilt, record
   check-flat-timing: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 18 s)
   check-floorplan spmv_top: 25 passed, 0 failed (build/checks/spmv_top/floorplan.txt)
   bump_pattern: PASS, signoff/spmv_top.toml has the bumps of a 271.728 x 187.92 um die (260 source points on 2 rails)
   check-targets spmv_top: PASS, utilization 83.6% (strips west 38.0%, east 8.4%, south 45.1%), SLVT 4.2%, hold buffers 4.5%, clock skew 22.2 ps (5 s)
   checks: PASS
   check-scan spmv_top_b: PASS, 12 chains of 20841 flops in all (1390 to 2591) shifted with the recorded length and inversion in 5197 cycles (5 s)
   check-reset spmv_top (netlist, b stepping): PASS, 47 control outputs known at edges 6 to 40 after the release of rst_n, all of them from edge 1 (1 s)
   check-flat-timing b stepping: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 22 s)
   check-floorplan spmv_top_b: 25 passed, 0 failed (build/checks/b/spmv_top/floorplan.txt)
   bump_pattern: PASS, signoff/spmv_top_b.toml has the bumps of a 271.728 x 187.92 um die (260 source points on 2 rails)
   checks-b: PASS
   handoff spmv_top: 16 files in build/handoff/spmv_top
   handoff spmv_top_b: 16 files in build/handoff/spmv_top_b
   clock_slew: PASS
   signoff: PASS

``record`` is not applicable in a run that writes the figures. The ``faults`` of ``spmv_lane_b`` (5 ps of hold uncertainty and 150 ps of transition in the B constraints) were caught by ``sdc`` as before.

Figures before and after
------------------------

Run 016's figures (release 1.0.1) against run 020's, from ``runs/signoff.csv`` and the reports of each run:

==================  ==========================  =========================  ===========================  =========================
Configuration       Setup slack (ps)            Hold slack (ps)            Die area (um2)               Static drop, worst rail
==================  ==========================  =========================  ===========================  =========================
``spmv_lane``       +72.0 -> +79.2              +5.8 -> +4.9               9,950.8 -> 8,006.2           0.43% -> 0.38%
``spmv_reduce``     +63.5 -> +101.8             +4.9 -> +3.7               9,965.7 -> 7,864.9           0.61% -> 0.43%
``spmv_top``        +195.7 -> +197.9            +7.0 -> +6.2               63,027.6 -> 51,063.1         2.03% -> 2.09%
``spmv_lane_b``     +72.0 -> +79.2              +1.5 -> +1.3               9,950.8 -> 8,006.2           as A
``spmv_reduce_b``   +63.5 -> +101.7             +0.7 -> +2.1               9,965.7 -> 7,864.9           as A
``spmv_top_b``      +195.6 -> +197.9            +3.6 -> +1.2               63,027.6 -> 51,063.1         as A
==================  ==========================  =========================  ===========================  =========================

The reduce's setup slack rose by 38 ps with its new, shorter core (its worst path had been in the row adder). Power moved by less than 1%: 29.31 mW a lane, 37.68 mW the reduce and 160.3 mW the engine. The top's drop rose by 0.06 points, since the same power now enters through 13 bump columns instead of 14, and its worst point is in ``u_lane0`` at 14.7 mV. The B ECO changed 0.83% of the lane and 1.06% of the reduce (0.48% and 0.23% in run 016), the reduce's share from its margin of 5 ps, and nothing at the top. Flat timing: setup +78.7 ps at SS, hold +12.4 ps at SS and +3.7 ps at FF in A, and +78.7, +7.5 and +1.2 ps in B; the worst boundary hold at FF is +16.4 ps (A) and +11.4 ps (B), on the products from ``u_lane1`` into the reduce, with the levels' mean clock arrivals 10.3 ps apart at SS and 17.3 ps at FF (3.9 and 9.9 ps in run 016). ``make hold-groups LEVEL=spmv_top`` on this layout counts 939 of the top's 965 hold cells behind the stream inputs.

Not run or not judged here
--------------------------

- ``make check-cases`` is not part of ``make signoff``. It ran in the development build of run 019, whose layouts are these, before its bump-pattern case was added, and that case then ran alone (``make check-case-bump-pattern``); every spoilt case failed its check.
- CI did not run beside this run. It runs alone after the release run.
