Run 019: the floorplan of release 1.1
=====================================

Run 018 left a candidate floorplan at 70% (its attempt 5) with three things to settle before a whole sign-off: the width of the top's strips, which were to be no wider than their cells, taps and pin access need, the supply bumps of the top's IR run on the new die, and the plan's checks. This run took attempt 5 onto ``main`` and settled them in the development build, with ``make final-all`` and ``make eco-all`` at 4 threads, partitions first. The figures are the router's unless a line names sign-off. The flow that came out of it is commit ``8cb3166``, whose layouts the whole runs 020 and 021 build again.

What changed against attempt 5
------------------------------

- The top's east strip went from 8.64 um to 4.32 um. It holds only the buffers of the result ports and the gate of ``m_res_tvalid``: the reduce's own registers drive the result pins, and release 1.0.1 filled the strip to 10.2%.
- The reduce's core is sized with what its placement adds, 7% (3,672.7 um2 synthesized, 3,916.7 um2 placed in attempt 5), in place of the 10% taken for both partitions. Its placement had filled 67.5% of its core, under the 68% that the floorplan check allows below 70%. The lane keeps 10%, since its placement fills 70.7%, inside the band. Its cells set its width (92.88 um, against 90.64 um for the SRAM row), and its measured 14% would have widened it to 94.176 um. The reduce's core went from 43.632 to 42.768 um wide.
- The top's supply bumps are written by ``scripts/bump_pattern.py`` for the new die (``[power]`` of ``signoff/spmv_top.toml`` and ``spmv_top_b.toml``): 13 bump columns on the same M9 straps as before, VDD from x = 7.28 um and VSS from x = 25.68 um, 43.2 um apart, in four rows 51 um apart centred on the die (release 1.0.1 had 14 columns on its die of 307.152 x 205.2 um; its rows, kept as they were, would have put the northern bump 1.4 um from the new die's edge). The old comment said every second strap; the straps of a rail are 10.8 um apart, so it is every fourth.
- The floorplan check (``scripts/check_floorplan.py``) holds the plan of 1.1: 70%, all four lanes in R0, and SRAMs in pairs whose pins face each other across a channel of rows at least 9 um wide. Its cases follow the new plan: a mirrored south lane (``top_lane_mirrored``) in place of an unmirrored one, and new coordinates for the others. Each fails its item in ``make check-floorplan-cases``, which CI runs. ``make check-cases`` did not run these cases until DR-37 of the design review.

The west strip
--------------

Run 018 had found that rows of 9.72 um beside macros get taps, so the west strip's least width of 14 um for taps no longer held as a reason. Three widths were laid out, each with the east strip of 4.32 um:

==================================  ===================  ===================  ===================  ===================
West strip (trial, in runs.rst)     10.8 um (trial 6)    10.8 um (trial 7)    12.96 um (trial 8)   15.12 um (taken)
Reduce core width                   43.632 um            42.768 um            42.768 um            42.768 um
==================================  ===================  ===================  ===================  ===================
Top die (um)                        268.272 x 187.920    267.408 x 187.920    269.568 x 187.920    271.728 x 187.920
Top area (um2)                      50,413               50,251               50,657               51,063
Aspect                              1.43                 1.42                 1.43                 1.45
Global route                        clean                overflow             clean                clean
Setup WNS at SS                     +132.2 ps            not routed           +160.2 ps            +187.3 ps
Hold WNS at FF                      +8.2 ps              not routed           +8.2 ps              +8.1 ps
Worst signal transition             98.9 ps              not routed           173.2 ps             92.5 ps
Hold cells, share of cell area      3.5%                 not routed           4.9%                 4.5%
Wire length                         173,191 um           not routed           162,020 um           149,474 um
==================================  ===================  ===================  ===================  ===================

At 10.8 um the top routed once, with 98.9 ps of worst transition, 1.1 ps under the B stepping's limit, and 10% more wire than attempt 5. With the reduce 0.864 um narrower the same strip overflowed in global routing: 2,361 gcell edges over capacity, and the router's note names the area from (0.0, 30.2) to (13.1, 92.9) um beside ``u_lane2``, where 857 nets cross the edge over 964 tracks. At 12.96 um it routed, but the worst transition was 173.2 ps at ``load_slew6173/A`` (over the A stepping's 150 ps). That net, ``net6155``, runs 41 um north to south in the strip and carries 23.4 fF of wire, about three times what 41 um of straight wire has: it is bit 19 of the command bus from ``u_value_realigner`` to ``u_lane2/cmd_in_data[19]``, detoured around the crowd. The cause is the same in both: the strip carries the command bus north and south to the input pins of both lane rows, which all stand below the lanes' SRAM rows, beside the 388 stream pins, so its width is set by routing, not by taps or cells. At 15.12 um, the width of release 1.0.1, the top routed clean with +200.8 ps of setup and 93.7 ps of worst transition, and +187.3 ps and 92.5 ps with the reduce's final grid (below), and that width stays, with the reason in ``flow/spmv_top.tcl``. No narrower strip was tried with a different pin order, which might free tracks there.

The layouts taken
-----------------

=================================  ===================  ===================  ===================
Figure (router)                    ``spmv_lane``        ``spmv_reduce``      ``spmv_top``
=================================  ===================  ===================  ===================
Die (um)                           95.040 x 84.240      44.928 x 175.056     271.728 x 187.920
Die area (um2), 1.0.1 in brackets  8,006.2 (9,950.8)    7,864.9 (9,965.7)    51,063.1 (63,027.6)
Utilization after placement        70.7%                68.8%                84.7% with partitions
Utilization after routing          72.6%                71.2%                83.6% with partitions
Setup WNS at SS                    +66.6 ps             +88.4 ps             +187.3 ps
Hold WNS at SS / FF                +7.3 / +7.1 ps       +7.6 / +7.1 ps       +23.0 / +8.1 ps
Worst signal / clock transition    91.8 / 65.7 ps       92.0 / 65.2 ps       92.5 / 56.6 ps
Hold cells                         1,404 (3.2%)         1,340 (2.0%)         965 (4.5%)
SLVT share                         2.9%                 3.1%                 4.2%
Router violations                  0                    0                    0
=================================  ===================  ===================  ===================

The count of the lane's hold cells near its SRAM pins that this record first gave came from a script outside the repository and is withdrawn. ``make hold-near-pins`` now counts them on the routed layout, by the distance from each hold cell's centre to the nearest SRAM signal pin and input pin. On the layouts of run 021, which this flow builds, 751 of the lane's 1,404 hold cells lie within 10 um of an SRAM pin and 78 within 10 um of an input pin (the specification's Partition floorplans).

The B ECO (``make eco-all``) with the reduce's first grid changed 147 instances of the lane (146 added, 1 resized, 0.83%), 69 of the reduce (0.25%) and 42 of the top (0.34%), against 4%.

The B ECO's margin in the reduce
--------------------------------

With the reduce's final grid the B ECO changed 147 instances of the lane, 74 of the reduce (0.27%) and none of the top, whose hold at FF in B (+3.1 ps in the router's timing with 10 ps of uncertainty) already met the ECO's margin of 3 ps, and left hold at FF at +3.1 ps at each level in the router's timing. Sign-off (``--only slack,electrical,clocks,frozen``) then failed hold in ``spmv_reduce_b`` by 0.5 ps at FF in both modes, on two scan paths in the output buffer, ``u_output_buffer.g_entry[2].data[26]`` QN to ``u_output_buffer.g_entry[1].data[27]`` SI: 31 ps of data path between two gated branches of the tree, launched at 118.3 ps and captured at 142.8 ps. The ECO had read that path at +3.1 ps or more, so sign-off read it at least 3.6 ps worse, against the 1.4 ps of via resistance that the 3 ps margin was set for. With a margin of 5 ps at every level the lane's ECO needed 731 changes, 4.15% of its instances, over the 4% allowed, so the margin is 5 ps in the reduce alone (``ECO_HOLD_MARGIN`` in ``eco/eco.mk``) and stays 3 ps in the lane, whose B sign-off passed with it, and at the top. The ECO's view of the A layout comes from its own extraction; reading sign-off's A parasitics instead, which would close the gap at its cause, would make the B ECO wait for the A sign-off runs and was not done.

The reduce's grid
-----------------

Sign-off's ``ir`` on the reduce of this floorplan (``--only`` run, below) failed: 0.823% on ``VSS`` against the partition's 0.8%, at ``u_result_block.g_bank[1].u_ram.u_regfile``, where release 1.0.1 read 0.61%. Standard cells dropped at most 1.9 mV, the register files 5.4 to 5.8 mV. The core's M5 straps stand every 5.4 um a net, and a register file is 8.36 um wide: in release 1.0.1 two straps of each net crossed each one, while in the narrower reduce the stack stands so that one VSS strap crosses it (x = 39.18 um) and the next falls outside the core. The fix is at the cause: the macro grid of the partitions takes ``MACRO_STRAP_PITCH``, which the reduce sets to 2.7 um, for M5 straps of its own over each macro joined to M6, three a net over each register file. Sign-off's ``ir`` then read 0.43% on ``VSS`` and 0.42% on ``VDD`` at the same register file. The lane keeps its grid (16.72 um SRAMs, three straps a net), and its drop read 0.38% and 0.31%. The reduce's layout moved little with the straps (setup +88.4 ps, hold at FF +7.1 ps), and the top was laid out again on its new views.

Sign-off, partial
-----------------

``signoff run signoff/<configuration>.toml --only ...`` on the layouts taken, each with its own ``--out``: the lane (placement, grid, routing, macros, slack, electrical, power, ir, clocks), the reduce with its final grid (grid, electrical, slack, power, ir, clocks), the top (placement, grid, routing, electrical, slack, power, ir, clocks) and the three B configurations with the reduce's ECO margin of 5 ps (frozen, electrical, slack, clocks). Every check that ran passed:

::

   SIGNOFF PARTIAL spmv_lane (not signed off): 9 passed; not applicable: antenna
   SIGNOFF PARTIAL spmv_reduce (not signed off): 6 passed
   SIGNOFF PARTIAL spmv_top (not signed off): 8 passed
   SIGNOFF PARTIAL spmv_lane_b (not signed off): 4 passed
   SIGNOFF PARTIAL spmv_reduce_b (not signed off): 4 passed
   SIGNOFF PARTIAL spmv_top_b (not signed off): 4 passed

Setup slack +79.2, +101.8 and +197.9 ps, hold slack +4.9, +3.7 and +6.2 ps in A, and +1.3, +2.1 and +1.2 ps in B (lane, reduce, top). The static drop read 0.38% (lane), 0.43% (reduce) and 0.53% (top, on ``VSS``, at the bumps of a die 3.456 um narrower, see below).

On those runs' parasitics (``SIGNOFF_ROOT`` pointing at them), ``make checks`` and ``make checks-b`` passed (scan shift, reset, flat timing, the routed top's floorplan, ``scan_en`` timing and, in A, the targets: the top's strips filled to 38.0% west, 8.4% east and 45.1% south), and ``make check-cases`` passed once the routed top's spoilt cases had the lanes' new places (``top_cell_in_channel`` had passed the check with its tie cell at the old channel's place, which was no longer a channel).

The top's bumps
---------------

The ``[power]`` table of the top's configurations had been written by ``scripts/bump_pattern.py`` for the die of trial 6 (268.272 um wide), which has six VDD columns, and the top was then widened to 271.728 um, whose die takes a seventh at x = 266.48 um. The partial runs above and the first start of the record run 020 read six. The table is now written for the routed die, and ``scripts/bump_pattern.py --check`` (``make check-bump-pattern``, in ``make checks`` and ``make checks-b``) fails unless the configuration holds the table for the die of the routed DEF; its spoilt case, a column deleted, fails it in ``make check-case-bump-pattern``. That case was not a prerequisite of ``make check-cases`` until DR-37, so it ran alone. The first start of run 020 was stopped for the fix.

Not run or not judged here
--------------------------

- No whole sign-off ran on this run's layouts: runs 020 and 021 are the whole runs.
- The west strip was not tried between 12.96 and 15.12 um, nor with another order of the stream pins.
- The east strip was not tried under 4.32 um; its rows are 8.4% full.
- ``make check-cases`` ran without the bump-pattern case and the floorplan check's own cases, which were not among its prerequisites.
