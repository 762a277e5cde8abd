Run 015: the SRAMs' setup and hold times under the 10% margin
=============================================================

Both SRAM macros have a typical Liberty view only. The constraints derated the macros' delays by 10%, but their own setup and hold times (50 ps on every input) were used unchanged at SS and FF. The partitions' constraints now give those checks the same 10% (``set_timing_derate -cell_check``, late for setup and early for hold, both 1.10), and so does the flat timing of the top. The top's own constraints need no change, because its SRAMs are inside the partitions, whose timing views hold no path to a macro pin. The B constraints source the A constraints and take the margin with them.

The timer applies the check derate as expected. On the routed lane of run 014 the worst write path at FF shows the macro's hold time as 50.0 ps before and 55.0 ps after, and its setup time at SS goes from 50.0 to 55.0 ps:

::

   50.00  149.97   library hold time       (before)
   55.00  154.97   library hold time       (after)
   7.18   slack (MET)  ->  2.18   slack (MET)

Sign-off's effective SDC keeps the two lines, and its hold reports show 55 ps at the SRAM pins.

The Makefile's stamps hashed ``func.sdc`` but not the ``common.sdc`` that it sources, so an edit of ``common.sdc`` re-ran no stage. The stamps now hash it too. Both partitions were then rebuilt with ``make LEVEL=<level> final`` from the build of run 014. Synthesis gave the same netlists, and the timing-driven placement changed, so the layouts differ from run 014 from placement on. The B-stepping ECO ran on the new A databases (``make -f Makefile -f eco/eco.mk LEVEL=<level> eco``).

SRAM pins
---------

``make sram-timing LEVEL=<level>`` (``STEPPING=b`` for the B database) gives the worst slack of the paths that end at an SRAM input pin, in the router's timing on extracted wires. The first column is the layout of run 014 with the old constraints, the second the same layout with the margin, and the third the new layout.

========================  ========================  ========================  ========================
Level, check              Run 014                   Run 014 with the margin   Run 015
========================  ========================  ========================  ========================
lane, setup at SS         +942.6 ps                 +937.6 ps                 +947.5 ps
lane, hold at SS          +58.8 ps                  +53.8 ps                  +65.6 ps
lane, setup at FF         +1,046.5 ps               +1,041.5 ps               +1,047.4 ps
lane, hold at FF          +7.2 ps                   +2.2 ps                   +7.3 ps
reduce, setup at SS       +765.4 ps                 +760.4 ps                 +748.3 ps
reduce, hold at SS        +61.1 ps                  +56.1 ps                  +57.6 ps
reduce, setup at FF       +942.2 ps                 +937.2 ps                 +934.9 ps
reduce, hold at FF        +7.5 ps                   +2.5 ps                   +7.5 ps
lane B, hold at SS        +53.8 ps                  +48.8 ps                  +60.6 ps
lane B, hold at FF        +3.2 ps                   -1.8 ps                   +3.2 ps
reduce B, hold at SS      +57.6 ps                  +52.6 ps                  +55.2 ps
reduce B, hold at FF      +3.6 ps                   -1.4 ps                   +3.5 ps
========================  ========================  ========================  ========================

The B setup figures equal the A ones. With the margin, the old B databases would miss hold at the SRAM data pins by up to 1.8 ps. The new A layouts are repaired to the flow's 7 ps hold margin at the SRAM pins, and the B ECO to its 3 ps. The read paths keep more than 830 ps of setup slack at SS and 130 ps of hold slack at FF.

Layouts
-------

From ``build/<level>/reports/final_summary.txt`` and ``build/<level>_b/reports/eco_summary.txt``. SRAM hold cells are the hold cells in a chain right in front of an SRAM input pin. Hold cells further up a write path are not counted there.

==============================  ====================  ====================  ====================  ====================
Figure                          lane, 014             lane, 015             reduce, 014           reduce, 015
==============================  ====================  ====================  ====================  ====================
Setup WNS at SS                 +67.6 ps              +61.6 ps              +69.3 ps              +56.6 ps
Hold WNS at SS, FF              +8.7, +7.1 ps         +7.3, +7.1 ps         +9.2, +7.0 ps         +10.9, +7.1 ps
Cells                           17,448                17,210                27,335                27,377
Hold cells (share of area)      1,563 (3.6%)          1,315 (3.1%)          1,129 (1.6%)          1,305 (2.0%)
SRAM hold cells                 418 on 201 pins       501 on 274 pins       16 on 16 pins         76 on 68 pins
SLVT share                      3.1%                  3.3%                  2.0%                  3.7%
Clock spread                    33.2 ps               19.3 ps               13.7 ps               28.7 ps
B ECO changes                   65 (0.37%)            87 (0.51%)            83 (0.30%)            66 (0.24%)
B hold WNS at FF                +3.1 ps               +3.0 ps               +3.1 ps               +3.1 ps
==============================  ====================  ====================  ====================  ====================

The worst setup paths are inside the lane's multiplier and the reduce's adders, as before. Their loss of 6 and 13 ps comes from the new placement and tree, not from the SRAM paths. The lane's hold cells fell by 248 (``make hold-groups``): the scan shift paths of the new tree took 298 fewer, and the chains in front of the SRAM pins 83 more.

Sign-off
--------

``signoff run signoff/<configuration>.toml --only slack,electrical,sdc --out build/signoff-try/<configuration>``:

==================  ======  ==========  ====  =================  ================
Configuration       slack   electrical  sdc   Setup slack        Hold slack
==================  ======  ==========  ====  =================  ================
``spmv_lane``       PASS    PASS        PASS  +70.1 ps           +5.1 ps
``spmv_reduce``     PASS    PASS        PASS  +63.1 ps           +5.8 ps
``spmv_lane_b``     PASS    PASS        PASS  +70.1 ps           +1.8 ps
``spmv_reduce_b``   PASS    PASS        PASS  +63.1 ps           +1.6 ps
==================  ======  ==========  ====  =================  ================

Run 013 gave +75.9 and +78.7 ps of setup slack and +5.4, +6.5, +1.3 and +1.6 ps of hold slack. Because the reduce's clock spread grew from 13.7 to 28.7 ps, ``--only clocks,constrained`` was also run at both A configurations, and passed.

``make check-flat-timing`` passed with the new partitions inside the top of run 014, whose layout was not rebuilt on their new views (setup +56.6 ps at SS, hold +12.1 ps at SS and +7.0 ps at FF in ``func``). Its worst hold path at a lane SRAM shows the 55 ps hold time and +7.3 ps of slack.

The whole sign-off, the top's layout and B ECO on the new partition views, the other checks of ``make checks`` and ``make check-cases`` were not run, and ``runs/signoff.csv`` was not renewed. Only ``check-case-sram-timing`` was run, and ``make sram-timing`` failed at the top as it must (``sram timing: FAIL, no SRAM pin in build/spmv_top/6_final.odb``).
