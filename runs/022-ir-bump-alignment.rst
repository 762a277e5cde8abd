Run 022: the top's static drop at any bump alignment
====================================================

The accelerator places its 32 engines under one bump grid, so an engine can see that grid shifted against its own die. Sign-off's ``power`` and ``ir`` checks were run on the top with the grid at four alignments: the engine's own, shifted by half a bump pitch in x (21.6 um), in y (25.5 um), and in both. Pads that a shift moves across the die's edge are cut there, and each pad feeds the M9 straps of its rail under it (``scripts/bump_pattern.py``). Each run is ``signoff run <configuration> --only power,ir``, made by ``make ir-alignments`` from a copy of ``signoff/spmv_top.toml`` with the shifted table, and every run counted the partitions at their own runs' power (154.9 mW in all).

The top of release 1.1 failed at three of the four alignments. Its M8 and M9 straps now stand every 5.4 um a rail, and the worst alignment reads 1.38%, against the top's share of 2.2%.

Runs 019 and 020
----------------

Run 019 read the top's drop at 0.53% on ``VSS`` and run 020 at 2.03%, on layouts that run 020 confirmed to be byte for byte the same. Run 019's top run was an ``--only`` run, and sign-off takes each partition's power from that partition's passing run under ``build/signoff/<partition>``, on the same GDS. The partitions' runs of run 019 were ``--only`` runs with their own output folders, and ``build/signoff/spmv_lane`` still held a passing run of an older lane layout (29.14 mW, release 1.0.1's figure, on a GDS of another SHA-256 than release 1.1's lane). Sign-off therefore counted the partitions at 0 mW and the top at its own 5.35 mW. The two reports (``spmv_top/report.json`` of each run) read:

::

   run 019  power  note: the power of spmv_lane, spmv_reduce is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   run 019  power  macro_power_mw 0.0, power_mw 5.348
   run 019  ir     drop/VSS: 0.53086 % (at most 2.2), 3.72 mV at load_slew2883 (16.767, 98.28)
   run 020  power  note: each spmv_lane counts with the 29.31 mW of its own run
   run 020  power  note: each spmv_reduce counts with the 37.68 mW of its own run
   run 020  power  macro_power_mw 154.909, power_mw 160.257
   run 020  ir     drop/VSS: 2.0324 % (at most 2.2), 14.2 mV at u_lane3 (166.32, 51.885)

Run 019's figure is wrong and run 020's is right. The runs of this record copied the partitions' ``report.json`` of the release run into ``build/signoff/spmv_lane`` and ``build/signoff/spmv_reduce`` next to the same views, and each of them notes both partitions at their own runs' power. ``scripts/ir_drops.py``, which ``make ir-alignments`` ends with, fails a run that counts the partitions at 0 mW.

Release 1.1's grid
------------------

On the layout of release 1.1 (commit ``fa58b32``, the layouts of run 021), with ``scripts/bump_pattern.py`` of commit ``0ff3e5e`` (``build/ir-alignments-grid-10.8/``):

::

   x    FAIL  ir  fail drop/VSS: 2.2213 % (at most 2.2), 15.5 mV at u_lane2 (64.8, 51.885)
   y    FAIL  ir  fail drop/VDD: 2.2599 % (at most 2.2), 15.8 mV at u_lane0 (64.8, 143.085)
   y    FAIL  ir  fail drop/VSS: 2.2631 % (at most 2.2), 15.8 mV at u_lane1 (166.32, 142.701)
   xy   FAIL  ir  fail drop/VSS: 2.4439 % (at most 2.2), 17.1 mV at u_lane0 (64.8, 142.701)

M8 and M9 straps stood every 10.8 um a rail, so a 16 um pad met one strap of its rail. A shift in x leaves a lane between two bump columns, and a shift in y takes one of the four rows of bumps off the die. The current then reaches most M9 straps through M8 alone. In the run shifted in x, the heat in the straps' wires on ``VSS`` (the sum of I squared R from ``ir/VSS.current.csv``) was 1.21 mW in M8, 0.25 mW in M9 and 0.22 mW in M7, so M8 spreading the current sideways was the cause.

The fix is in ``flow/grid_top.tcl``. M8 is at most 2 um wide, and a strap of 1.6 um needs 1 um to a long neighbour, so the densest mesh at that width is a pitch of 5.4 um a rail with 1.1 um between the rails. That halves the sideways resistance of M8 and M9, and a pad now meets two or three straps of its rail. The via rules of the mesh are unchanged. The top was laid out again from its grid on (``make LEVEL=spmv_top final``, partitions' views of run 021), and ``make ir-alignments IR_ALIGNMENTS="nominal x y xy"`` ran the four alignments on it (commit ``26eabbf``, ``build/ir-alignments/``):

::

   alignment    rail      drop   limit  worst point
   nominal      VDD    1.2570%   2.20%  u_lane0 (64.8, 143.085)
   nominal      VSS    1.1886%   2.20%  u_lane3 (166.32, 51.885)
   x            VDD    1.0329%   2.20%  u_lane0 (64.8, 143.085)
   x            VSS    1.3166%   2.20%  u_lane2 (64.8, 51.885)
   y            VDD    1.3551%   2.20%  u_lane0 (64.8, 143.085)
   y            VSS    1.2504%   2.20%  u_lane1 (166.32, 142.701)
   xy           VDD    1.1496%   2.20%  u_lane0 (64.8, 143.085)
   xy           VSS    1.3757%   2.20%  u_lane2 (64.8, 51.885)
   ir alignments: PASS

.. list-table:: The top's static drop (limit 2.2%)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Alignment of the bump grid
     - Source points (VDD, VSS), 10.8 um grid
     - VDD, 10.8 um grid
     - VSS, 10.8 um grid
     - VDD, 5.4 um grid
     - VSS, 5.4 um grid
   * - Engine's own
     - 140, 120
     - 2.0937% (run 021)
     - 2.0324% (run 021)
     - 1.2570%
     - 1.1886%
   * - Shifted 21.6 um in x
     - 120, 140
     - 1.7786%
     - 2.2213%
     - 1.0329%
     - 1.3166%
   * - Shifted 25.5 um in y
     - 105, 90
     - 2.2599%
     - 2.2631%
     - 1.3551%
     - 1.2504%
   * - Shifted in x and y
     - 90, 105
     - 1.9713%
     - 2.4439%
     - 1.1496%
     - 1.3757%

A trial with M9 alone at 5.4 um and M8 kept at 10.8 um, laid out the same way, read 1.88% on ``VSS`` shifted in x and y and 1.79% on ``VDD`` shifted in y. That fits the share by less, and confirms M8 as the main cause, so both layers changed.

The 5.4 um grid has 380 and 360 source points at the engine's own alignment and 270 and 300 at the worst. The worst is the shift in both x and y, on ``VSS``, and ``signoff/spmv_top.toml`` and ``spmv_top_b.toml`` now hold it (``--shift 21.6 25.5``), so that every whole run judges it. ``make check-bump-pattern`` holds that table to the routed die at the shift its comment states, and its new spoilt case (a shift stated that the table was not written for) fails it. With the partitions' 0.43% the engine takes at most 1.81% of the 3% per rail, so the split of 2.2% and 0.8% stays.

The layout moved
----------------

A new grid changes the top's layout from its placement on. The router's figures of the top (``build/spmv_top/reports/final_summary.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - 5.4 um grid
   * - Setup WNS at SS
     - +187.3 ps
     - +197.6 ps
   * - Hold WNS at FF
     - +8.1 ps
     - +8.2 ps
   * - Cells
     - 12,248
     - 12,027
   * - Hold buffers, share of cell area
     - 965, 4.5%
     - 874, 3.8%
   * - Worst signal transition
     - 92.5 ps
     - 101.5 ps
   * - Clock arrival spread
     - 22.2 ps
     - 34.5 ps
   * - Router violations
     - 0
     - 0

The worst signal transition is under the A stepping's 150 ps and over the B stepping's 100 ps. It is at the lane pin ``u_lane1/scan_out[1]``, which drives 92.4 um of wire to ``load_slew3901``, now a ``BUFx3`` where release 1.1 placed a ``BUFx2`` at the same place. The B ECO of the top (``make -f Makefile -f eco/eco.mk LEVEL=spmv_top eco``) cannot resize a cell inside the lane and does not resize that load, so it stopped with one slew violation:

::

   b_stepping: round 2 ends with hold slack 3.1 ps and 1 slew violations
   b_stepping: 1 slew and 0 capacitance violations

The grid does not drive that net, but each new grid gives the top another placement from the first global placement on, since the placer's routing estimate reads the grid. The top of the M9 trial placed that buffer as a ``BUFx2``, reached 93.2 ps, and its B ECO passed with 16 changes (0.13%). The top's B stepping therefore fails on this layout until the load that the top presents to a lane's output pin is bounded in the A layout.

Sign-off on the new top
-----------------------

``signoff run signoff/spmv_top.toml --only placement,macros,grid,routing,antenna,drc,lvs,parasitics,slack,clocks,electrical,power,ir,levels --out build/signoff-try/spmv_top``, with the worst alignment in the configuration:

::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.1496 % (at most 2.2), 8.05 mV at u_lane0 (64.8, 143.085)
           drop/VSS 1.3757 % (at most 2.2), 9.63 mV at u_lane2 (64.8, 51.885)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  levels       2 of 2 items passed
   figures: ... power_mw=160.18 period_ns=1.25 setup_slack_ns=0.19656 hold_slack_ns=0.005556
   SIGNOFF PARTIAL spmv_top (not signed off): 13 passed; not applicable: antenna

Setup slack is +196.6 ps and hold slack +5.6 ps at FF (release 1.1: +197.9 and +6.2 ps). Sign-off's worst signal slew is 98.4 ps at ``load_slew3901/A`` at SS, against the A stepping's 150 ps, and its worst clock pin slew 36.5 ps at TT. Sign-off thus reads the lane's ``scan_out[1]`` net under the B stepping's 100 ps, while the B ECO's own timing reads it over its target (the limit less the ECO's margin).

Not run or not judged here
--------------------------

- No whole sign-off ran on the new top, and the B stepping of the top was not signed off (its ECO failed, above). The top's figures in ``runs/signoff.csv`` belong to release 1.1 and must be renewed by a recording run.
- The project's own checks that read sign-off's parasitics (flat timing, targets, ``scan_en`` timing) did not run on the new top.
- Shifts other than half a pitch were not run. A shift of minus half a pitch gives the same pads as plus half a pitch.
- The partitions were not laid out again, and their drops (0.38% and 0.43%) are those of run 020.
