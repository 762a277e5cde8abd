Run 023: release 1.1.1, recorded
================================

Run 023 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``d882aff`` with an empty build folder, at 4 threads. It is the first whole run of the hand-off conditions of release 1.1.1 (DR-33 to DR-37): the B ECO on the parasitics of each level's A sign-off run with one margin of 2 ps, the top's M8 and M9 mesh at 5.4 um with its configurations at the worst bump alignment, the partitions' port cells at their pins, the outputs between levels at -30 ps with the top's tree balanced at SS and FF, and ``make check-cases`` and ``make ir-alignments`` inside ``make signoff``. It took 73 minutes (11:20 to 12:34). All six configurations reached SIGNOFF PASS, the own checks of both steppings passed, every spoilt case failed its check, the other three bump alignments read less than the one that the configurations hold, the hand-off views were collected, and the figures were written to ``runs/signoff.csv``. The RTL is that of release 1.0.1.

The top's clock tree
--------------------

The development build that merged the five changes laid the top out on the new partitions and read the levels' means 18.8 ps apart at SS in the targets check (16.1 ps at FF), over the limit of 15 ps. The lanes' registers now arrive about 15 ps later behind their clock pins (their mean insertion at SS went from 158.4 to 173.0 ps with the port registers at the pins), which the views give the top, so the cause lay in the top's choice. A probe of the clock tree stage showed it: the choice was made twice, first on the placement's estimate and then with a correction from a global route's estimate, and the correction took the lanes 14 to 16 ps earlier at SS than the placement's estimate did. Routed, they came 13 to 23 ps late. The correction was taken out (``d882aff``), and the choice on the placement's estimate alone gave 4.8 ps at SS and 6.5 ps at FF on the routed top, which this run repeats.

Closing lines
-------------

::

   count_changes: PASS, 40 changes (0.23%), SLVT 5.20%, hold buffers 2.63%
   count_changes: PASS, 28 changes (0.10%), SLVT 3.41%, hold buffers 1.50%
   count_changes: PASS, 80 changes (0.65%), SLVT 3.25%, hold buffers 4.58%
   SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_reduce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS spmv_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS spmv_reduce_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_top_b: 31 passed; not applicable: antenna, rebuilt, record
   check-flat-timing: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 17 s)
   check-targets spmv_top: PASS, utilization 83.7% (strips west 38.2%, east 9.2%, south 45.5%), SLVT 3.3%, hold buffers 4.4%, clock skew 52.8 ps (10 s)
   check_port_loads: PASS, every input at most 3.6 fF and at least 145 ps
   check_port_cells: PASS, farthest 14.21 um, limit 16 um
   checks: PASS
   check-flat-timing b stepping: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (sign-off parasitics, 19 s)
   bump_pattern: PASS, signoff/spmv_top_b.toml has the bumps of a 271.728 x 187.92 um die shifted by 21.6 um in x and 25.5 um in y (270 points on VDD, 300 points on VSS)
   checks-b: PASS
   ir alignments: PASS
   handoff spmv_top: 16 files in build/handoff/spmv_top
   handoff spmv_top_b: 16 files in build/handoff/spmv_top_b
   clock_slew: PASS
   signoff: PASS

``make check-cases`` ran last and passed, with each spoilt case failing its own check, for example:

::

   bump_pattern: FAIL, the [power] table of build/checks/cases/bump_shift_misstated.toml is not the one for the die of build/spmv_top/6_final.def ...
   FAIL  pins/below_sram_row: 779 of 780 west and east pins below the SRAM row at 41.040 um, the highest reaching 60.012 um, not prod_out_data[0] at 60.000 um
   check-targets spmv_top: FAIL, mean clock arrivals of the levels 39.0 ps apart at slow; mean clock arrivals of the levels 16.5 ps apart at fast (9 s)
   check_port_cells: FAIL, 1 port cells more than 16 um from their pins
   xy           FAIL, the configuration holds xy (1.3829%), but nominal reads more
   spef_replace: FAIL, a reads 5.000 fF after the second file, not 2.000 fF

``make ir-alignments`` (sign-off's ``power`` and ``ir`` on copies of the top's configuration):

::

   alignment    rail      drop   limit  worst point
   xy           VDD    1.1551%   2.20%  u_lane0 (64.8, 143.085)
   xy           VSS    1.3829%   2.20%  u_lane2 (64.8, 51.885)
   nominal      VDD    1.2631%   2.20%  u_lane0 (64.8, 143.085)
   nominal      VSS    1.1943%   2.20%  u_lane3 (166.32, 51.885)
   x            VDD    1.0379%   2.20%  u_lane0 (64.8, 143.085)
   x            VSS    1.3233%   2.20%  u_lane2 (64.8, 51.885)
   y            VDD    1.3616%   2.20%  u_lane0 (64.8, 143.085)
   y            VSS    1.2563%   2.20%  u_lane1 (166.32, 142.701)
   ir alignments: PASS

Figures before and after
------------------------

Run 020 (release 1.1) against run 023, from ``runs/signoff.csv`` and the reports of each run:

==================  ===================  ================  ================  ===========================
Configuration       Setup slack (ps)     Hold slack (ps)   Die area (um2)    Static drop, worst rail
==================  ===================  ================  ================  ===========================
``spmv_lane``       +79.2 -> +90.3       +4.9 -> +5.7      8,006.2           0.38% -> 0.33%
``spmv_reduce``     +101.8 -> +67.9      +3.7 -> +5.4      7,864.9           0.43% -> 0.43%
``spmv_top``        +197.9 -> +208.6     +6.2 -> +6.5      51,063.1          2.09% (own) -> 1.38% (worst)
``spmv_lane_b``     +79.2 -> +90.3       +1.3 -> +2.1      8,006.2           as A
``spmv_reduce_b``   +101.7 -> +67.9      +2.1 -> +1.6      7,864.9           as A
``spmv_top_b``      +197.9 -> +210.6     +1.2 -> +3.8      51,063.1          as A
==================  ===================  ================  ================  ===========================

The reduce lost 34 ps of setup, on an internal path of its row merge and not at a port, and keeps +67.9 ps. Power: 29.45 mW a lane, 37.71 mW the reduce and 161.0 mW the engine (160.3 mW in run 020). Utilization after routing is 72.7% and 71.0% (72.6% and 71.2%). The B ECO changed 0.23%, 0.10% and 0.65% of the instances (0.83%, 1.06% and 0% in run 020) and added no buffer at an input pin. The ECO read B hold at FF of +2.1, +2.1 and +3.8 ps, and sign-off +2.1, +1.6 and +3.8 ps. The lane's largest signal input load is 2.06 fF at SS (8.61 fF in release 1.1). Flat timing: setup +66.1 ps at SS and hold +4.0 ps at FF in A, +2.1 ps in B; the worst flop-to-flop boundary hold at FF is +18.6 ps (A) and +13.6 ps (B), from ``u_issue_control.flush_base`` into the reduce, with the levels' means 11.5 ps apart at SS and 8.4 ps at FF on sign-off's parasitics (10.3 and 17.3 ps in run 020). Sign-off's clock pin slew at SS is 53.0, 47.5 and 52.5 ps.

Not run or not judged here
--------------------------

- The top's hold cells were not counted by path group (``make hold-groups``) on this layout.
- Bump alignments other than the four were not run. The margin between the held alignment and the next (1.38% against 1.36% in y) is small, and ``make ir-alignments`` fails the run if another alignment ever reads more.
- The SRAMs keep their typical-only views, so paths and power through them are estimates.
