Run 002: first placement of every level
=======================================

All three levels were taken through synthesis, floorplan, power grid, scan swap and stitching, and timing-driven placement on their designed floorplans (commit ``d89675d``, 4 threads, about 70 s for all levels from clean). Timing is at the slow corner with ideal clocks, estimated placement parasitics, 5% derates, 35 ps setup uncertainty and scan flops in place.

=================  =======================  ==========  ===========  =========  ===========  ========  ==========================
Level              Die (um)                 Placed      Utilization  Setup WNS  Setup TNS    Hold WNS  Routing demand, overflow
=================  =======================  ==========  ===========  =========  ===========  ========  ==========================
``spmv_lane``      98.064 x 97.200          13,122      59.2%        +93.6 ps   0            +10.4 ps  16.4%, none
``spmv_reduce``    46.224 x 200.880         23,833      58.4%        +81.7 ps   0            +10.4 ps  19.2%, none
``spmv_top``       283.392 x 213.840        6,194       82.6%        +161.2 ps  0            +14.6 ps  7.2%, none
=================  =======================  ==========  ===========  =========  ===========  ========  ==========================

Placed counts leave out taps. The top's utilization counts the five partitions as macros.

Every level meets the 5% goal (-62 ps) with margin, so no RTL path had to be changed. The worst lane path runs through the multiplier's final 106-bit add, which synthesis builds partly as a chain of full-adder cells::

    Startpoint: u_multiplier.low_columns_2[9]
    Endpoint:   u_multiplier.product_3[19]
    ... 1004.8 ^ u_multiplier._13662_/CON (FAx1_ASAP7_75t_L)

The worst reduce path is the normalize and round stage of an adder in the tree (``u_adder_tree.u_add_high``), and the worst top path is the scan output of ``u_lane1`` through the lane's placed timing view.

What this run left open:

- The top is 1.33:1, against about 1.5:1, because the lanes came out square (98 x 97 um) at their measured size. The lanes are to be reshaped.
- Partition utilization ends at 58 to 59%, because timing-driven placement adds about 10% of buffers to a floorplan sized at 56% of the synthesized area.
- The router estimates 138 ps of transition on ``u_lane2/rst_n``, a long net through the wires-only channels, and a slew miss on ``u_lane1/scan_out[1]``.
- Hold is only estimated at the slow corner with ideal clocks. No clock tree, routing or fast corner yet.

The pictures in ``doc/images/*_place.png`` come from this run: ``make image LEVEL=<level>`` draws each placed DEF, and they were reduced to 600 pixels with ImageMagick (``convert -resize 600x600 -colors 64``).
