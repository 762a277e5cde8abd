Run 010: trial of the B-stepping ECO on the first routed databases
==================================================================

The B stepping raises the hold uncertainty from 5 ps to 10 ps and lowers the signal transition limit from 150 ps to 100 ps. This run applied the B-stepping repair to the first routed database of every level (``build/<level>/6_final.odb`` with its extracted SPEF, flow of commit ``d2d810b`` with ``HOLD_MARGIN`` 7 and ``SLEW_MARGIN`` 40) and counted the instances that the repair adds, resizes or swaps to another threshold voltage. The count answers DR-9 of the design review. The A databases were only read. Every result was written to ``build/eco-trial/<level>/``.

``make -f eco/eco.mk trial LEVEL=<level>`` runs ``eco/b_stepping.tcl`` in the router with the constraints in ``eco/constraints/<level>/b_stepping.sdc``. This file sources the A functional SDC and then tightens the two limits. The top was run with the A timing views of the partitions. Macros, flip-flops and the cells that drive clock nets are set dont_touch and FIRM, and clock nets are set dont_touch. Each round runs ``repair_design`` with no slew margin, then ``repair_timing -hold`` with a 2 ps hold margin and with ``scan_en`` free, as in the flow. Detailed placement follows, with every unchanged cell locked. The wires of every net whose pins changed or moved are removed, and the round ends with an incremental global route, detailed route and extraction. Rounds repeat until the extracted layout meets both limits. The changes are counted by ``eco/count_changes.py``, which compares the components of the start DEF with those of the ECO DEF. Instances are the standard cells and macros (the partitions at the top), without taps and fill. A level takes about 20 s.

Counts
------

============  =========  =====  =======  ==========  =====  =========  =========
Level         Instances  Added  Resized  Vt swapped  Total  Share      4% limit
============  =========  =====  =======  ==========  =====  =========  =========
spmv_lane     17,316     59     77       0           136    0.79%      692
spmv_reduce   27,338     0      0        0           0      0%         1,093
spmv_top      12,300     0      0        0           0      0%         492
============  =========  =====  =======  ==========  =====  =========  =========

No start cell was moved or removed at any level. The extracted layouts have no router violations and no markers from the router's DRC check. The lane needed two rounds:

::

   b_stepping: round 1, 130 cells new, resized or moved, 205 nets routed again
   b_stepping: round 1 ends with hold slack 2.1 ps and 3 slew violations
   b_stepping: round 2, 6 cells new, resized or moved, 12 nets routed again
   b_stepping: round 2 ends with hold slack 2.1 ps and 0 slew violations

Timing before and after
-----------------------

All figures are the router's on extracted wires, with the B constraints. Hold is given in the functional mode. The worst hold slack with ``scan_en`` held high was the same at every level.

=================================  ==================  ==================  ==================
Figure                             spmv_lane           spmv_reduce         spmv_top
=================================  ==================  ==================  ==================
Hold WNS at SS, before and after   +3.1, +3.8 ps       +6.0, +6.0 ps       +9.3, +9.3 ps
Hold WNS at FF, before and after   +1.6, +2.1 ps       +2.1, +2.1 ps       +2.1, +2.1 ps
Max signal transition, before      102.1 ps (65 pins)  99.3 ps             99.7 ps
Max signal transition, after       100.0 ps            99.3 ps             99.7 ps
Setup WNS at SS, after             +67.6 ps            +69.3 ps            +134.2 ps
Hold buffers after (cell area)     3.4%                1.6%                5.0%
SLVT share, after                  2.7%                2.0%                2.2%
=================================  ==================  ==================  ==================

The A margins absorb the B targets in the router's timing. At the reduce and the top, no endpoint has hold slack under 2 ps and no net is over 100 ps, so the repair changed nothing. Every one of the lane's 65 slew misses is the output of a hold cell driving an SRAM input (49 ``wd_in``, 14 ``addr_in``, one ``we_in`` and one ``ce_in``):

::

   Pin                                    Limit    Slew   Slack
   hold5612/Y                            100.00  102.13   -2.13 (VIOLATED)
   hold4419/Y                            100.00  101.96   -1.96 (VIOLATED)

These hold cells (mostly ``HB2xp67``) were added by the hold repairs, which run after the slew repair to 90 ps, and A allows them up to 150 ps. The ECO resized 68 hold cells to ``BUFx2``, and it restored the hold delay that the faster cells took away with 59 new ``HB1xp67`` and ``HB2xp67`` cells and 9 resized cells. The SRAM has a typical-only timing view, so the lane's hold figures at the SRAM pins are estimates.

Correlation with sign-off
-------------------------

The counts above rest on the router's hold timing with a 2 ps margin, which the flow takes as the amount by which sign-off reads hold worse than the router. The A sign-off timing reports of the same databases give these worst hold slacks at FF with the A uncertainty of 5 ps:

=============  ==========  ========
Level          Router      Sign-off
=============  ==========  ========
spmv_lane      +7.0 ps     +5.5 ps
spmv_top       +7.1 ps     +4.1 ps
=============  ==========  ========

The lane is within the 2 ps. The top is not. Under B, sign-off would read -0.9 ps on the path from ``s_desc_tdata[63]`` to ``u_descriptor_skid.skid_data[63]``, where the router reads +5.3 ps. The capture clock behind ``u_descriptor_skid.u_skid_gate`` arrives at 242.4 ps in sign-off and at 231.4 ps in the router. The five worst hold paths of the top's sign-off report, with the B uncertainty:

==========================================================  ======  ========  ====
Endpoint                                                    Router  Sign-off  Gap
==========================================================  ======  ========  ====
``u_descriptor_skid.skid_data[63]`` (D, from the port)      +5.3    -0.9      6.2
``u_descriptor_skid.out_data[46]`` (SI)                     +6.5    -0.7      7.2
``u_descriptor_skid.skid_data[21]`` (SI)                    +3.3    -0.5      3.8
``u_descriptor_skid.skid_data[13]`` (SI)                    +4.3    +0.3      4.0
``u_slot_queue.g_entry[18].entry[23]`` (SI)                 +2.3    +1.3      1.0
==========================================================  ======  ========  ====

To see how the count depends on the margin, the trial was run again with larger hold margins (``ECO_HOLD_MARGIN=4`` at every level, 8 at the top), into ``build/eco-trial/hold_margin_4/`` and ``hold_margin_8/``:

============  ============  ==============  ==============  =====================
Level         Hold margin   Changes         Share           Hold buffers after
============  ============  ==============  ==============  =====================
spmv_lane     4 ps          302             1.74%           3.8%
spmv_reduce   4 ps          246             0.90%           2.0%
spmv_top      4 ps          239             1.94%           5.7%
spmv_top      8 ps          958             7.79%           7.6%
============  ============  ==============  ==============  =====================

At 8 ps the top's setup WNS fell to +116.5 ps, and transition, SLVT share and hold buffers stayed within their limits.

Conclusion for the A stepping
-----------------------------

With the router's timing, no level comes near 4%. The lane uses 0.79%, and the reduce and the top need no change. The A hold and slew margins can stay as they are at the lane and the reduce. The lane's count would drop to nearly zero if A also held the outputs of the hold cells at the SRAM inputs to 100 ps. This needs a slew repair after the routed hold repair, or a stronger hold cell there.

The top is at risk because the gap between the router and sign-off is larger there. At the descriptor skid it is up to 7 ps, against the 2 ps that the flow allows. If the ECO had to cover that gap at every endpoint of the top, it would change 958 instances (7.8%) and bring hold buffers to 7.6% of the cell area. Before A is frozen, the top must meet the 10 ps hold margin at its stream inputs and at the descriptor skid as sign-off measures it (sign-off hold slack of at least 5 ps with the A uncertainty). The clock latency of the gated branch behind ``u_descriptor_skid.u_skid_gate``, which differs by 11 ps between the router and sign-off, should be explained first. If it cannot be, the hold margin of the top must be raised where the gap is.

Not run or not checked
----------------------

- No sign-off run was made on the ECO databases. The sign-off figures above come from the A reports of the same databases. The reduce has no sign-off report yet, so its gap is not known.
- The shift mode was timed by holding ``scan_en`` high under the functional clock, not with the shift SDC. ``b_stepping_shift.sdc`` was written for the B sign-off and was not used.
- The partitions' timing views were not written again after the lane ECO, so the top ran against the A views.
- No equivalence check was run on the ECO netlists, and no antenna check was run beyond the one in detailed routing.
- The hold-buffer share counts cells named ``hold*``, as the flow's report does. A hold cell that was resized to ``BUFx2`` is still counted.
