Run 018: trial floorplans with the partitions at 70% utilization
================================================================

Release 1.0.1 fills the lane to 58.3% and the reduce to 55.6% after routing, and its top is 63,028 um2. These trials size both partitions for 70% and shape the lane for a top of about 1.5:1. They ran one after another from the build of run 017 with ``make LEVEL=<level> final`` at each level, partitions first, in a clone of ``c65421e`` with the changes of attempt 5 in ``runs/excerpts/018-trial-floorplans.diff`` (``git apply`` takes it), and those of the earlier attempts as the text below gives them. They are layout trials with the router's own timing: no sign-off, no B stepping and no own check ran on them, the top's supply bumps in ``signoff/spmv_top.toml`` were not moved to the new outlines, and the flow on ``main`` is still that of release 1.0.1.

At 70% the lane's core is about 7,900 um2. Two stacked ``fakeram_256x64`` (2 x 42.0 um) need a core at least 84.6 um tall, and a top of 1.5:1 with lanes that tall is about 1.44:1 at best, so every trial puts the four SRAMs in one row along the lane's north edge. The outer two stand flush with the core's west and east edges and the inner two back to back in the middle, so that each pair faces a channel of rows with its pins (west to east: SRAM pins east, channel, pins west, back to back, pins east, channel, pins west). The logic takes the full width below them, and the reduce keeps its stack of four register files, which fits its shorter core.

Attempts
--------

==================================  ===================  ===================  ===================  ===================  ===================
Figure (router, after routing)      Attempt 1            Attempt 2            Attempt 3            Attempt 4            Attempt 5
==================================  ===================  ===================  ===================  ===================  ===================
Lane core (um)                      99.36 x 79.92        99.36 x 86.40        90.72 x 86.40        92.88 x 82.08        92.88 x 82.08
Lane utilization                    69.3%                64.5%                70.4%                72.6%                72.6%
Lane setup WNS at SS                +89.3 ps             +73.4 ps             +67.1 ps             +66.6 ps             +66.6 ps
Reduce core (um)                    44.50 x 168.48       41.47 x 181.44       41.47 x 181.44       43.63 x 172.80       43.63 x 172.90
Reduce utilization                  70.3%                70.4%                70.4%                69.3%                69.6%
Top die (um)                        290.736 x 183.600    287.712 x 196.560    270.432 x 196.560    276.912 x 187.920    276.912 x 187.920
Top area, against 63,028 um2        53,380 (-15.3%)      56,553 (-10.3%)      53,156 (-15.7%)      52,037 (-17.4%)      52,037 (-17.4%)
Top aspect                          1.58                 1.46                 1.38                 1.47                 1.47
Top setup WNS at SS                 +47.7 ps             +153.1 ps            +160.2 ps            not routed           +161.8 ps
Top hold WNS at FF                  +8.3 ps              +8.7 ps              +8.6 ps              not routed           +8.8 ps
Top worst signal transition         107.3 ps             90.5 ps              198.8 ps             not routed           96.0 ps
Router violations, every level      0                    0                    0                    lane and reduce 0    0
==================================  ===================  ===================  ===================  ===================  ===================

Attempt 1 spreads the lane's 429 edge pins on each side over the whole core height, as release 1.0.1 does, so that about half of them stand beside an outer SRAM. The lane and the reduce routed clean at 69.3% and 70.3%. At the top, the paths between lanes lost 130 ps: the worst runs from ``u_lane2/cmd_out_data[80]`` to ``u_lane3/cmd_in_data[80]``, whose pin sees 106 ps of transition with 18.9 fF, and the top's repair put a chain of 25 buffers on it, out of the wires-only channel to a strip and back, so that the 6.48 um hop took 812 ps. The transition of 107.3 ps is over the B stepping's 100 ps. The cause seen is the pins beside the outer SRAMs, whose wires reach the lane's logic only over the SRAM on M5 and M6.

Attempt 2 puts every edge pin below the SRAM row at two M4 tracks (0.096 um), which needs 41.2 um of edge and makes the lane 86.40 um tall. The top met timing with +153.1 ps and 90.5 ps of transition at 1.46:1, which confirms the cause of attempt 1. The lane's width, set by the SRAM row with two channels of 14.04 um rows, then leaves it at 64.5%.

Attempt 3 narrows the channels to rows of 9.72 um. Every row segment there got its tap (316 of 316 segments checked in the floorplan's DEF), so the 14 um once needed for taps beside a macro does not bind here. The lane reached 70.4%, but the top became 1.38:1, and the product paths between neighbouring lanes reached 190 to 199 ps of transition at SS on nets of 13 um (``u_lane2/prod_out_data[17]`` to ``u_lane3/prod_in_data[17]``), over the A limit of 150 ps. The lane's timing view gives those ``prod_in_data`` pins 7.3 to 8.4 fF, against 1.0 to 2.5 fF in release 1.0.1, so the lane's own input wiring behind them has grown. That was not followed further.

Attempt 4 takes the 9.72 um channels of attempt 3 and a lane of 82.08 um, and puts the edge pins below the SRAM row on two layers: M4 at every third track (0.144 um) and M6 at every third track (0.192 um), clear of the lane's M6 supply straps, 483 pins on M4 and 297 on M6. The reduce places each product input on the layer of the lane pin that drives it. The lane (72.6%) and the reduce (69.3%) routed clean, and the top's floorplan came out 276.912 x 187.920 um, 1.47:1 and 52,037 um2 (-17.4%). The top's detailed routing stopped at once (``No access point`` for 750 lane pins, in both lane orientations). The top's DEF shows why. M4 tracks lie at 0.012 + 0.048k um and M6 tracks at 0.016 + 0.064k um in the lane and at the top alike. The north lanes stand at y = 100.464 um, so an M6 pin at 18.576 um in the lane lands at 119.040 um, off the top's M6 tracks. A lane in R0 needs an origin on a 0.192 um grid for both layers. A mirrored lane (FS) of height H puts an M4 pin on track only at an origin of 0.024 - H modulo 0.048 um, and an M6 pin only at 0.032 - H modulo 0.064 um. In steps of 0.008 um these ask for an origin of 3 - h modulo 6 and 4 - h modulo 8, which differ in parity for every h, so no origin puts the mirrored lanes' pins on both layers' tracks.

Attempt 5 keeps the lane and the reduce of attempt 4 and places the south row of lanes in R0 like the north row, on a grid of 0.192 um, with a row channel of 6.576 um so that the north row lands on that grid too (the channels between columns stay 6.48 um). All M4 and M6 pins then lie on the top's tracks. The south row's clock, reset and scan pins now face the south margin, where the clock's root buffers stand, and the reduce takes the south row's pins unmirrored. Every level routed clean: the lane at 72.6%, the reduce at 69.6%, and the top at 276.912 x 187.920 um (52,037 um2, 17.4% under release 1.0.1), 1.47:1, with +161.8 ps of setup, +8.8 ps of hold at FF, 96.0 ps of worst signal transition and 68.8 ps of clock transition in the router's timing, and hold cells at 3.9% of its cell area.

Sign-off's timing, electrical and clock checks (``signoff run signoff/<level>.toml --only slack,electrical,clocks``) passed on attempt 5's A layouts at all three levels, with setup slack of +79.2, +74.0 and +206.0 ps and hold slack of +4.9, +5.2 and +7.6 ps (lane, reduce, top), and worst signal transitions of 88.0, 89.9 and 95.5 ps at SS. Nothing else of sign-off, no B stepping and no own check ran on it.

What the trials leave for the next attempt
------------------------------------------

- Attempt 5 is the candidate for release 1.1. Before any whole sign-off run it needs the top's supply bumps (``[power]`` of ``signoff/spmv_top.toml``) on the new outline, the plan's new outlines, pin sides and lane orientations in the specification and in the floorplan check, and the lane's utilization band (72.6% against 70%).
- In attempt 3 the lane's ``prod_in_data`` inputs had grown pin loads in the narrower lane. Attempt 5's top met its transition limits, so that was not followed further.
- The top's bump pattern, the partitions' grids and the pin plan must follow the chosen outlines before any sign-off run.
