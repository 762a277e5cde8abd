Run 004: clock trees, routing, views and GDS at every level
===========================================================

The flow of commit ``d2d810b`` takes every level from synthesis through the clock tree, routing, extraction and the merged GDS, and writes the partitions' views for the top. The lanes were reshaped before this run. Run 002 had left them square (98 x 97 um) and the top at 1.33:1. A lane core of 90.72 um height, which keeps the SRAM columns at their full height above a south strip of 6.72 um, makes the lane 107.136 x 92.88 um and the top 307.152 x 205.2 um, or 1.497:1. The reduce follows the height of two lanes and the 6.48 um channel between them.

The flow's own figures below are the router's, on the extracted wires of the final layout. The sign-off figures come from the whole runs of run 005, which read these layouts.

Layout
------

=================  ===================  ==========  ===========  =========  ==============  ========
Level              Die (um)             Placed      Utilization  Cell area  Hold buffers    Wire
=================  ===================  ==========  ===========  =========  ==============  ========
``spmv_lane``      107.136 x 92.880     17,312      58.4%        2,686.7    1,427 (3.2%)    132.7 mm
``spmv_reduce``    51.840 x 192.240     27,334      56.0%        4,111.2    1,133 (1.6%)    162.6 mm
``spmv_top``       307.152 x 205.200    12,295      83.6%        1,938.8    1,230 (5.0%)    173.9 mm
=================  ===================  ==========  ===========  =========  ==============  ========

Placed counts leave out taps and fill, and cell areas are in um2. The top's utilization counts the partitions as macros. The SLVT share is 2.4% in the lane, 2.0% in the reduce and 2.2% at the top, against 28%. Global routing ended with an overflow of 17 tracks on 17 gcell edges in the lane and 1 track in the reduce. At the top, its congestion report after repair lists 52 gcells at capacity, 45 of them over it by a track or two. Detailed routing resolved all of them with no violation, and the router's DRC check of each final layout found no marker.

Timing
------

Sign-off timing of the partitions (run 005), on extracted parasitics with 5% derate, in ``func``:

================  ==========  ==========  ==========  ========  ========  ========
Level             Setup SS    Setup TT    Setup FF    Hold SS   Hold TT   Hold FF
================  ==========  ==========  ==========  ========  ========  ========
``spmv_lane``     +75.9 ps    +392.4 ps   +460.2 ps   +9.4 ps   +9.4 ps   +5.5 ps
``spmv_reduce``   +78.7 ps    +243.5 ps   +302.5 ps   +9.5 ps   +9.6 ps   +5.5 ps
================  ==========  ==========  ==========  ========  ========  ========

In ``shift`` the worst setup slack is +7,309 ps in the lane and +7,285 ps in the reduce, and hold is as in ``func``. The worst setup path of the lane is in the multiplier's carry-save tree, and that of the reduce is the alignment shift of the group adder in the tree:

::

   setup/func/SS: 0.075944 ns, u_multiplier.tree_carry_2[9]$_DFF_P_/QN to u_multiplier.product_3[54]$_DFF_P_/D
   setup/func/SS: 0.078653 ns, u_adder_tree.u_add_group.alignment_shift_1[0]$_DFF_P_/QN
                  to u_adder_tree.u_add_group.sum_zero_2$_DFF_P_/D
   hold/func/FF:  0.005541 ns, u_bank2.macro_write_data[11]$_DFF_P_/QN to u_bank2.u_macro/wd_in[11]

The lane's worst hold path ends at an SRAM input, whose timing rests on the typical-only view and is an estimate. The router reads the top at +136.5 ps of setup at SS and +7.1 ps of hold at FF. The worst signal transition is 102.1 ps in the lane, 99.3 ps in the reduce and 99.7 ps at the top, against the A limit of 150 ps.

Clock trees
-----------

================  ==================================  =======  ==========  ==========
Level             Insertion SS, TT, FF                Skew     Port skew   Slew TT
================  ==================================  =======  ==========  ==========
``spmv_lane``     170.9, 128.2, 104.6 ps              29.2 ps  13.6 ps     37.3 ps
``spmv_reduce``   202.5, 150.1, 121.0 ps              14.0 ps  6.5 ps      28.8 ps
================  ==================================  =======  ==========  ==========

These are sign-off figures (run 005). Port skew is the largest offset of a port register from the mean arrival at SS, against 62.5 ps. At the top the router reads arrivals from 360.3 to 394.5 ps, a spread of 34.3 ps.

Power, IR drop and DRC
----------------------

==================  ==========  ================  ==========  ==========================
Level               Power       IR drop VDD, VSS  DRC         Markers not judged
==================  ==========  ================  ==========  ==========================
``spmv_lane``       29.14 mW    0.553%, 0.542%    0           12,968 in 11 stock rules
``spmv_reduce``     37.93 mW    0.609%, 0.614%    0           12,585 in 11 stock rules
==================  ==========  ================  ==========  ==========================

Power is that of the workload run at TT, and the drop is static against the partition's share of 0.8%. Both rest on the SRAMs' typical view and are estimates. The DRC deck ran on 36 of the 110 windows of the lane and 36 of the 120 of the reduce. The markers that stock blocks of the PDK also have are not judged.

Not run or not checked
----------------------

- LVS traced the GDS's metal and vias to the cells' pins, because the PDK has no LVS deck. No device was extracted, and the SRAMs are black boxes taken as their LEF pins.
- The kit has no antenna rules, so no antenna check ran beyond the router's.
- Flat timing across the hierarchy was not run on these layouts. Its last run, on earlier layouts, failed on hold at the top's stream inputs (DR-8).
- The top's per-corner sign-off figures are not given here, because its whole run had not ended.
