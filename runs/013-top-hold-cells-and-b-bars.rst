Run 013: the top's hold cells at their cause, the B bars bound, and the whole sign-off
=====================================================================================

Run 012 left the top's hold cells at 7.7% of its cell area in A and 7.79% in B, against under 8%. This run counted them by path, took the largest group at its cause, found that the B configurations did not bind the B stepping's own bars, and then ran the whole sign-off again on the new layouts (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``400c370``). The locked limits now also hold each level's die at its freeze outline (``die_area_um2``).

Hold cells by path
------------------

``make hold-groups LEVEL=spmv_top`` (``scripts/hold_groups.tcl``) gives each hold cell the group of the worst hold path through it, at FF with the ``func`` constraints and the scan enable free, as the flow repairs hold. It also gives the clock arrival, midway between early and late, at the registers behind the stream inputs and at the register that the port budgets count from. On the layout of run 012:

::

   hold cells at spmv_top, fast: 2048 cells, 151.4 um2 of 1973.1 um2 of standard cells (7.67%)
     internal                       127 cells      8.0 um2   0.40%
     partition and SRAM inputs        1 cells      0.1 um2   0.01%
     scan shift                    1002 cells     62.2 um2   3.15%
     stream inputs                  918 cells     81.2 um2   4.11%
   budget reference register u_slot_queue.g_entry[30].entry[11]$_DFF_P_/CLK: 189.7 ps
   all registers of this level: 2782, clock arrival 173.4 to 200.7 ps, mean 189.7 ps
   registers behind s_val_t*: 517, clock arrival 126.8 to 197.8 ps, mean 194.4 ps
   registers behind s_desc_t*: 133, clock arrival 66.1 to 200.2 ps, mean 188.6 ps

The cause that run 012 named holds only in part. The registers behind ``s_val_*`` are clocked 4.7 ps after the reference register on average, and those behind ``s_desc_*`` 1.1 ps before it. What an input bit pays for is mostly the derate: its budget counts from the early clock arrival at the reference register, and its capture register is judged at its late arrival, down about 170 ps of tree that the two do not share. For ``s_desc_tdata[3]`` the reference register's clock arrived at 176.1 ps and the capture register's at 205.0 ps, so the path needed 26 ps of delay beyond its input buffer before the flow's margin.

The largest group was another: 1,002 cells served scan shift paths. The chains were stitched in stripe order alone, so most shift steps ran between flip-flops of different clock gates, whose common clock path ends near the root. The worst shift path through ``hold3638`` ran from ``u_value_realigner.cmd_data[86]`` (behind ``u_data_gate``) to ``u_value_realigner.next[24]`` (behind ``u_next_gate``), with 8.5 ps of common path pessimism removed out of about 27 ps of skew and derate.

Three changes were tried, one at a time, each on the whole top layout with the same partitions:

=====================================================================  =================  ============  =====================================
Change (router's figures at FF)                                         Hold cells         Share         Result
=====================================================================  =================  ============  =====================================
none (run 012)                                                          2,048              7.67%
stream-input capture gates moved 28 ps (slow corner) earlier            2,438              8.72%         stream 918 to 893, internal 127 to 454
chains stitched by clock gate                                           807                3.38%         shift 1,002 to 12, kept
the same, with the partition branches balanced together                 752                3.20%         kept
the same, with the long gated clock net split (below)                   904                3.77%         kept, the delivered layout
=====================================================================  =================  ============  =====================================

Clocking the four gates of the stream-input registers earlier took only 25 cells off the inputs and added 327 on the paths that those registers launch, so it was reverted (``b800094``, ``a67fc4c``). Stitching each clock gate's flip-flops in a row took the shift group to 12 cells (``8b69403``). The stream inputs are now the largest group, 841 of the 904 cells, and what they pay for is the derate on the unshared tree, which the earlier clock did not buy back.

Two faults of the new layout
----------------------------

With the chains stitched by gate, the placement and the tree changed, and two faults appeared that the old layout had only just passed.

- The tree builder drove the gate of the descriptor stream's output registers, which stand in the west strip and in the south margin, from one buffer over 240 um of wire. Its far ends reached 84 ps at SS once routed, against the 80 ps limit on clock pins (the old layout: 75.8 ps). A larger driver gave 103 ps, since the wire's resistance sets that slew, and the platform's repair of long clock wires also cut the partitions' branches (the partitions' registers came 60 ps late). Both were dropped. Each group of near loads of a clock net that the estimate puts over the tree's slew target now gets a buffer halfway to it: 57.3 ps (``9c83c96``).
- The lanes' chain ends cross about 100 um of channel from their pins to the nearest rows, where the gates that hold ``scan_out`` low stand. Their slew at SS was 78 to 111 ps, by which layers and neighbours the router gave them (16 to 22 fF). The B ECO cannot buffer them, since no row lies near the pins, and stopped with two slew violations over 100 ps. These ten nets are now routed at double spacing: 82 ps at worst (``1ca6685``).

In the same layout, two partition branches balanced one at a time to their nearest buffer came out 31 ps apart in flat timing, against the 30 ps that the targets check allows. The branches now choose their last delay buffer together for the least spread: 21 ps (``8b69403``).

B stepping bars
---------------

Each B configuration included the locked A limits, whose clock entries (5 ps of hold uncertainty) come first, and sign-off binds the first entry that matches. A fault of ``spmv_lane_b`` whose patch put 5 ps of hold uncertainty into the B constraints passed the ``sdc`` check; one with 150 ps of signal transition failed it (``sdc:limits/func``). ``signoff/b_stepping.limits.toml`` now states the B bars, and every B configuration includes it ahead of its level's locked limits. With it, both faults are caught:

::

   pass b_stepping_hold_5ps: caught by sdc:uncertainty/func: clk hold: 0.005 ns (above 0 and at least 0.01)
   pass b_stepping_slew_150ps: caught by sdc:limits/func: set_max_transition: 0.15 (at most 0.1)

Both faults stay listed in ``signoff/spmv_lane_b.toml`` (``2bb9972``).

Before and after
----------------

Sign-off's figures of the top, and the hold cells by path from ``make hold-groups`` (router's timing, FF), before (run 012, ``b42323d``) and after (this run, ``400c370``):

=============================================  ====================  ====================
Top                                            Run 012               Run 013
=============================================  ====================  ====================
hold cells, A                                  2,048 (7.67%)         904 (3.77%)
hold cells, B                                  2,089 (7.79%)         924 (3.83%)
of which scan shift, A / B                     1,002 / 1,038         12 / 13
of which stream inputs, A / B                  918 / 923             841 / 860
of which internal, A / B                       127 / 127             14 / 14
of which partition inputs, A / B               1 / 1                 37 / 37
hold WNS at FF, A (sign-off)                   +5.6 ps               +4.6 ps
hold WNS at FF, B (sign-off)                   +1.3 ps               +1.2 ps
setup WNS at SS, A / B (sign-off)              +169.0 / +169.1 ps    +181.7 / +182.5 ps
clock slew at TT (sign-off)                    44.6 ps               35.2 ps
B ECO at the top: added / resized / swapped    44 / 3 / 0            22 / 2 / 0
=============================================  ====================  ====================

The partitions' layouts, their sign-off figures and their B ECO (65 and 83 cells added, none resized or swapped) are those of run 012. In this run's layout the registers behind ``s_val_*`` are clocked 2.3 ps before the reference register on average and those behind ``s_desc_*`` 8.8 ps after it:

::

   budget reference register u_value_realigner.head[16]$_DFF_P_/CLK: 197.6 ps
   all registers of this level: 2782, clock arrival 189.6 to 211.8 ps, mean 197.6 ps
   registers behind s_val_t*: 517, clock arrival 134.1 to 199.2 ps, mean 195.3 ps
   registers behind s_desc_t*: 133, clock arrival 121.6 to 211.8 ps, mean 206.4 ps

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ``400c370`` with an empty build folder, at 4 threads, in 109 minutes 29 seconds, with the partitions' sign-off runs side by side. The layouts it built are the same files as those of the working build above (the top's GDS ``39bd8579...``, the partitions' unchanged since run 012). Its closing lines:

::

   SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_reduce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   check-scan spmv_top: PASS, 12 chains of 20841 flops in all (1390 to 2591) shifted with the recorded length and inversion in 5197 cycles (4 s)
   check-reset spmv_top (netlist): PASS, 47 control outputs known at edges 6 to 40 after the release of rst_n, all of them from edge 1 (1 s)
   check-flat-timing: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (extracted parasitics, 15 s)
   check-targets spmv_lane: PASS, utilization 58.5%, SLVT 3.1%, hold buffers 3.6%, clock skew 30.8 ps (1 s)
   check-targets spmv_reduce: PASS, utilization 56.0%, SLVT 2.0%, hold buffers 1.6%, clock skew 12.2 ps (1 s)
   check-targets spmv_top: PASS, utilization 83.7% (strips west 35.4%, east 10.0%, south 37.1%), SLVT 2.6%, hold buffers 3.8%, clock skew 30.4 ps (5 s)
   count_changes: PASS, 65 changes (0.37%), SLVT 3.13%, hold buffers 3.71%
   count_changes: PASS, 83 changes (0.30%), SLVT 1.98%, hold buffers 1.73%
   count_changes: PASS, 24 changes (0.19%), SLVT 2.63%, hold buffers 3.83%
   SIGNOFF PASS spmv_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS spmv_reduce_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spmv_top_b: 31 passed; not applicable: antenna, rebuilt, record
   handoff spmv_top: 13 files in build/handoff/spmv_top
   handoff spmv_top_b: 13 files in build/handoff/spmv_top_b

(and the same ``handoff`` line for the four partition configurations). ``goals`` now applies at every level, A and B:

::

   spmv_lane, spmv_lane_b        9950.8 (at most 9951)
   spmv_reduce, spmv_reduce_b    9965.7 (at most 9966)
   spmv_top, spmv_top_b          63028 (at most 63028), and the throughput goal 100 (at least 100)

Some lines of the top's reports (``build/signoff/spmv_top/report.json``):

::

   slack setup/func/SS 0.18167 ns (at least 0), m_res_tready to u_reduce/m_res_tready
   slack hold/func/SS 0.02388 ns (at least 0), u_run_expander.row[8]$_DFFE_PP_/QN to u_run_expander.row[2]$_DFFE_PP_/SI
   slew/func/SS 0 pins over; worst u_lane3/prod_in_valid 0.09782 ns (at most 0.1223)
   port_skew/func/SS/clk 0.023303 ns (at most 0.0625), u_descriptor_skid.out_data[35]$_DFF_P_/CLK at 0.3622, mean 0.3389
   drop/VDD 2.0341 % (at most 2.2), 14.2 mV at u_lane0 (70.848, 154.281)
   drop/VSS 1.9074 % (at most 2.2), 13.4 mV at u_lane1 (184.464, 153.897)

and of ``spmv_top_b``: worst signal slew 93.3 ps at ``u_value_realigner.next[73]`` (at most 100), hold +1.2 ps at FF.

With ``--record`` the ``record`` check wrote each level's figures to ``runs/signoff.csv``, which is the file committed with this record; only the top's rows changed. The release run 014 compares them.

Not run or left open
--------------------

- The stream inputs keep 841 hold cells at the top. Their cause, the derate on the tree that the reference register and the capture registers do not share, was not taken further after the earlier clock moved the cells elsewhere.
- The router still reads hold about 1.4 ps better than sign-off on every path, because its extraction leaves out the resistance of the vias.
