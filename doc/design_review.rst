Design review
=============

The plan of Sapphire-SPMV, now the :doc:`specification`, was reviewed before any design work in three independent reads that had only the requirements and the plan. Each read worked concrete cases through the plan step by step for one kind of failure. One took ordinary operation, one took limits, errors and mode changes, and one took the budgets (area and pin counts against the floorplan, timing across boundaries and corners, and the clock and power plans). Each read recomputed the plan's figures in its field. Only faults that could be shown with a failing case were kept, and the plan was changed for each of them. A later change to the architecture is reviewed the same way. The spare cells and the C stepping (DR-55 to DR-64) were reviewed by one read that had only the requirements and the plan's sections on them (the specification's Spare cells and C stepping, and the interface's result stream), with the plan's formulas simulated bit by bit.

The following held up on paper: the accumulator's three partial sums and the merge for rows of one to five groups back to back, the alignment of the two lanes of a chain, the drain's four rows a beat, the area and the pin counts on each edge, the SRAM read path, the three-cycle add loop, the 500 ps and 560 ps port budgets, and the IR-drop split.

The last column states what has been run and its result, with the run recorded in ``runs/``. Testbench runs count as passed when they passed in the sign-off bench of runs 009 and 011 (commits ``fad0d24`` and ``3e7b8bf``), which run every case on the RTL and on the synthesized and routed netlists of every level.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The sink drops ``m_res_tready`` for one cycle in a drain. With the ready registered at the top and again in the reduce, the drain and its reads run on for two more edges, and a two-entry skid buffer cannot hold the beats in flight, so beats are lost or sent twice.
     - serious
     - ``m_res_tready`` is the one ready that crosses a partition boundary. It goes from the top's port buffer straight into the reduce's output stage, within a budget taken from the 560 ps. The ``m_res_*`` ports belong to the reduce, and its output buffer covers the ready path and the drain's read latency with four entries.
     - Testbench ``+test=backpressure`` (``m_res_tready`` random and held low for long stretches in each drain, all beats checked). Timing of that path at the top and in flat timing.
     - ``+test=backpressure`` passed in run 005. The path from ``m_res_tready`` passed the reduce's sign-off timing in run 005 (+243.5 ps at TT, +302.5 ps at FF). Flat timing as in DR-8.
   * - DR-2
     - Runs of 1, 3 and 5 elements are packed densely (beat 0 holds a b c d, beat 1 holds e f g h). With each run starting on a new beat, the second run takes e f g instead of b c d, and all later groups slip.
     - serious
     - The values of a block are packed densely, and a block's values and each vector slice start on a new beat. A realigner with a two-beat window and an element offset forms the groups, and the element FIFOs take one entry a group.
     - Testbench ``+test=packing`` (back-to-back runs of 1 to 13 elements across beat boundaries, against the reference model).
     - ``+test=packing`` passed in run 005.
   * - DR-3
     - The last group of a block reads lane 0, bank 0, and a VLOAD follows at once. The vector beat skips a lane stage and reaches bank 0 at the same edge as the read, on a single-port SRAM.
     - serious
     - Vector beats are issued as write slots in the command stream and pass the same lane stages as reads.
     - Testbench ``+test=vload_order`` (a VLOAD right behind a group on the same bank), with the assertion in the SRAM wrapper that no access both reads and writes.
     - ``+test=vload_order`` passed in run 005, with the wrapper's assertion in place.
   * - DR-4
     - A RUN whose start plus length passes 512 is dropped, but its values still come. All later runs take the wrong values and the value stream never completes. The same holds for a bad VLOAD and for a length or count of zero.
     - serious
     - Lengths and counts are encoded minus one. A malformed RUN still consumes its elements and discards them, an unknown kind carries no values, and a row change without row end closes the open row. Each case sets an error flag.
     - Testbench ``+test=malformed`` (malformed descriptors among good ones, checking the good rows and the status flags).
     - ``+test=malformed`` passed in run 005.
   * - DR-5
     - FLUSH, then ROWBLOCK and FLUSH for an empty row-block. The second FLUSH reaches the reduce about 30 cycles later, in the middle of the first drain, so a result block or its status beat is lost, or the top waits forever.
     - serious
     - One flush is in flight at a time. Until ``drain_done`` the top holds read slots, FLUSH and ROWBLOCK, while BLOCK and VLOAD proceed.
     - Testbench ``+test=flush`` (empty row-blocks and back-to-back FLUSH descriptors).
     - ``+test=flush`` passed in run 005.
   * - DR-6
     - Block b ends with row 40 and block b + 1 starts with row 40. Holding the second close for the whole update window leaves up to four empty cycles at each such boundary, which a banded matrix meets in each row-block.
     - serious
     - A row may stay open across a BLOCK with no bubble. A second close three or more cycles after the first takes the update adder's forwarded output, and one or two cycles after it waits for up to two cycles. The order is fixed in the specification, and the throughput figure is measured within blocks.
     - Testbench ``+test=reclose`` (repeated closes one, two and three cycles apart, results and cycle counts checked) and ``+test=workload`` (banded blocks).
     - ``+test=reclose`` and ``+test=workload`` passed in run 005, with ``run_throughput_pct`` at 100.0. An idle cycle after each row end fails ``+test=reclose`` (run 003).
   * - DR-7
     - The 4 um east strip and the 5 um channels are rows under 14 um beside macros, which get no taps. The 259 result port buffers and any repeater or clock buffer placed there fail the 30 um tap rule.
     - serious
     - Channels carry wires only, under a hard placement blockage. The east strip is 8 um wide and a south margin of 8 um is added, each with a tap in each row segment. All top-level cells, clock buffers included, are placed in the west strip, the east strip or the south margin.
     - Sign-off placement check at the top, and the project's floorplan check of keep-outs.
     - The sign-off placement check passed at the top in its first whole run (run 005), with every cell within 30 um of a tap. The project's floorplan check last passed on the placed top of run 002, before the lanes were reshaped.
   * - DR-8
     - About 1,600 partition boundary bits go flop to flop across 5 um channels. At FF, with 10 ps of hold uncertainty after the ECO and 5% variation on two trees, hold slack is about -3.5 ps a bit, and the plan gave setup budgets only.
     - serious
     - Each partition port has a minimum delay as well as a maximum. Hold is fixed inside the capturing partition next to its pins, where placement room is kept.
     - Flat timing across the hierarchy at FF, and sign-off at each level, in both steppings.
     - Sign-off hold passed at every level in runs 009, 011 and 012 (run 012, A: +5.4 ps and +6.5 ps at FF in the lane and the reduce; B, with 10 ps of uncertainty: +1.3 ps and +1.6 ps). ``make check-flat-timing`` passed on the layouts of runs 009, 011 and 012 in both modes, with setup at SS and hold at SS and FF across the top and its partitions (run 012: worst hold +7.0 ps at FF across a boundary).
   * - DR-9
     - SRAM inputs padded to just meet hold in A, the lane's boundary inputs, and the copy bus across each lane at about 137 ps all need changes in B. That is about 820 of 22,000 cells a lane (3.7%), against the 4% ECO limit.
     - serious
     - The A closure keeps margins on hold and signal transition at those places, and placement room near the SRAM and partition pins, so that the B ECO stays within 4%. A trial ECO on the first routed databases counts the changes.
     - Trial B-stepping ECO count for each level in ``runs/``, then sign-off of the B stepping.
     - The trial ECO of run 010 changed 136 instances of the lane (0.79%) and none of the reduce or the top, with the router's timing. The delivered B-stepping ECO changed 2 instances of the lane (0.01%), none of the reduce and 5 of the top (0.04%) in runs 009 and 011, and, with its margin raised to 3 ps on the layouts of run 012, 65 (0.37%), 83 (0.30%) and 47 (0.36%). The B sign-off passed at every level in runs 011 and 012.
   * - DR-10
     - ``rst_n`` falls between edges while ``s_val_tvalid`` and ``s_val_tready`` are high. With a synchronous reset the transfer completes at the next edge, which is the edge that resets the ingress, so the beat is lost.
     - minor
     - Both ``tready`` outputs and ``m_res_tvalid`` are gated by a reset register, one edge before the logic behind them is cleared (the fix of DR-11, which replaced the first fix, an asynchronously cleared gate).
     - Testbench ``+test=reset`` (``rst_n`` asserted between edges in mid-traffic, checking that no handshake is high ahead of an edge that clears the engine).
     - ``+test=reset`` passed with the first fix in run 005 and with the present one in runs 008, 009, 011 and 012, on the RTL and the netlists.
   * - DR-11
     - Result beats stream to a router that is not being reset, with ``m_res_tready`` high, and ``rst_n`` falls at an arbitrary time. The asynchronously cleared synchronizer drops ``m_res_tvalid`` at any point of the cycle, up to just before an edge, so some of the router's flip-flops see the beat and others do not. Both ``tready`` outputs expose the memory fabric the same way. RTL simulation and timing sign-off both pass, because a maximum delay bounds the path but not the phase of ``rst_n``.
     - serious
     - Both edges of ``rst_n`` pass the two-stage synchronizer, which has no asynchronous clear. The three handshake outputs are gated by the top's registered reset, which is cleared at the same edge as the reset registers of the partitions, so they change only after a clock edge and are timed as ordinary paths with the port budgets. The engine runs on for three edges after it samples ``rst_n`` low, and the interface manual gives the exact edges.
     - Testbench ``+test=reset``: no handshake output may change later than a fifth of a period after a rising edge, and all three must be low ahead of each edge that clears the engine, with ``rst_n`` falling 0.25 and 0.37 of a period after an edge in mid-traffic. The deliberate fault ``tests/faults/reset_gating_async.patch`` restores the asynchronous gating and must fail the bench. Sign-off timing of the gating paths at the top.
     - ``+test=reset`` passed on the RTL in run 008 and on the RTL and netlists of every level in runs 009, 011 and 012. The bench failed with the fault planted (run 008). The gating paths passed the top's sign-off timing in runs 011 and 012.
   * - DR-12
     - A BLOCK on slice 0, a RUN of 6 elements, a VLOAD of one beat to slice 1, then a RUN of 2 elements in the same block. If the packing of a block went on across the VLOAD, the last two elements would share a beat with the first run and the vector beat would follow. The realigner drops the unused elements of the partial beat at a VLOAD, so the value stream would need four beats in one reading and three in the other, and every later group would take the wrong values.
     - minor
     - None in the design, the model or the testbench, which all end the packing at a VLOAD. The interface manual now states that the RUNs between one BLOCK or VLOAD and the next form one packed sequence, that the runs after a VLOAD start on a new beat, and gives this case as an example.
     - Testbench ``+test=vload_order``: the case above, the same with a RUN of 8 that fills its last beat, and the same with the row left open across the VLOAD, all against the reference model.
     - ``+test=vload_order`` with these cases passed on the RTL and on the netlists of every level in runs 009, 011 and 012.
   * - DR-13
     - Row-block N of 512 rows ends with FLUSH, and the sink holds ``m_res_tready`` low, so the drain of 129 result beats is slow. A descriptor of unknown kind and a RUN past column 511 come right after the FLUSH. Both pass the issue stage during the drain, while the status beat of N still waits to be sent, so flags collected into the register that the drain reads would appear in the status beat of N instead of N + 1.
     - minor
     - None in the design. The flags are collected in issue order, copied for the reduce by the FLUSH slot and cleared there, so the flags of later descriptors never reach the status beat of a drain in progress. The interface manual now states that a flag goes to the first FLUSH after its descriptor in descriptor order, whatever the drain or ``m_res_tready`` do. The model works in descriptor order.
     - Testbench ``+test=flush``: the case above with ``m_res_tready`` held low for 150 cycles after the FLUSH, then the same two descriptors behind a RUN that waits for the end of the next drain. N has no flag, and N + 1 and N + 2 have bad_kind and run_range.
     - ``+test=flush`` with this case passed on the RTL in the sign-off bench group. A copy of the RTL that let run_range reach the held flags during a drain failed it at the status beat of N. The case passed on the netlists of every level in runs 009, 011 and 012.
   * - DR-14
     - 0x3FEFFFFFFFFFFFFF x 0x0010000000000000 is exactly (1 - 2^-53) x 2^-1022, with 53 significant bits. Rounded with an unbounded exponent it stays below 2^-1022 and must give +0, but IEEE 754 arithmetic with subnormal results gives 0x0010000000000000, and so would a model that uses it. A flush decided before rounding fails the other way, on products that round up to 2^-1022 (0x3FE5555555555555 x 0x0018000000000000, a tie).
     - minor
     - None in the multiplier or the model, which both test the rounded result. The interface manual adds a sentence on the order of rounding and flush, and a table of four products at the boundary.
     - Unit test of the multiplier: six products at the boundary, both signs, with the results written out and checked against the multiplier and the unit test's reference in both operand orders. Testbench ``+test=fp_special``: the same pairs through the engine against the reference model.
     - The multiplier unit test passed (seed 1, 12 known products and 298,265 random products). ``+test=fp_special`` with these pairs passed on the RTL and on the netlists of every level in runs 009, 011 and 012.
   * - DR-15
     - A later change moves a level's outline, for example a top whose cell area grows takes a wider west strip. The chip's floorplan holds 32 macros of the freeze's outline, and nothing failed on a larger die.
     - serious
     - The locked limits of every level carry a goal on ``die_area_um2`` at the freeze's die (9,951, 9,966 and 63,028 um2). The floorplan keeps the freeze's outline.
     - Sign-off ``goals`` check at every level, A and B.
     - ``goals`` passed at every level in the whole run of run 013 (9,950.8, 9,965.7 and 63,027.6 um2).
   * - DR-16
     - The top's hold cells took 7.7% (A) and 7.79% (B) of its cell area against under 8%, which left 0.2 points for any late change. Counted by path, 1,002 of the 2,048 served scan shift paths, because chains stitched in stripe order step between gated branches of the tree at most flops, and 918 served the stream inputs, whose budgets count from the reference register's early clock arrival while the capture register is taken at its late arrival over about 170 ps of unshared tree.
     - serious
     - The top's chains keep each clock gate's flops together (``SCAN_BY_CLOCK_GATE``), which took the shift group from 1,002 cells to 12. Clocking the stream-input capture registers about 28 ps ahead moved the cells to the paths behind them and was reverted.
     - ``make hold-groups LEVEL=spmv_top`` (A) and ``STEPPING=b``; the targets check and ``eco/count_changes.py``; sign-off hold at FF.
     - Run 013: 904 hold cells (3.8%) in A and 924 (3.8%) in B at the top.
   * - DR-17
     - The B configurations included the locked A limits first, and sign-off binds the first clock entry that matches, so the B sign-off held hold uncertainty to 5 ps. B constraints that kept 5 ps passed.
     - serious
     - ``signoff/b_stepping.limits.toml`` states the B bars (10 ps of hold uncertainty, 100 ps of signal transition), and every B configuration includes it ahead of its level's locked limits.
     - Faults of ``spmv_lane_b``: ``tests/faults/b_stepping_hold_5ps.patch`` and ``tests/faults/b_stepping_slew_150ps.patch`` must fail the ``sdc`` check.
     - Run 013: before the change the 5 ps fault passed the ``sdc`` check; after it both faults failed it (``sdc:uncertainty/func`` and ``sdc:limits/func``).
   * - DR-18
     - The top's utilization of 83.7% counts the partitions as macros, so the 56% starting figure could not be read for the top's own rows.
     - minor
     - The targets check reports the density of the top's rows in the west strip, the east strip and the south margin.
     - ``make check-targets LEVEL=spmv_top``.
     - Run 013: west strip 35.4%, east strip 10.0%, south margin 37.1%.
   * - DR-19
     - The B ECO's changes were given as one count of cells added or resized, where the requirements ask for the cells added and resized at each level.
     - minor
     - ``eco/count_changes.py`` counts cells added, resized and Vt-swapped apart, and the specification and the README give each kind per level.
     - ``eco/count_changes.py`` in ``make eco-all``; its spoilt case in ``make check-cases``.
     - Run 013: added 65, 83 and 22, resized 0, 0 and 2, Vt-swapped 0 at each level.
   * - DR-20
     - With the chains stitched by clock gate, the tree builder drove the gate of the descriptor stream's output registers, which stand in the west strip and in the south margin, from one buffer over 240 um of wire. The routed clock slew reached 84 ps at SS against 80 ps, and a larger driver made it 103 ps. In the same layout two partition branches, each balanced to its nearest buffer, came out 31 ps apart in flat timing against 30 ps.
     - serious
     - At the top, the loads of a clock net that the estimate puts over the tree's slew target get a buffer for each group of near loads, and the partition branches choose their last delay buffer together, for the least spread.
     - Flow reports (``final_rules.txt``), sign-off ``electrical`` and ``clocks`` at the top, and the targets check (flat clock offsets).
     - Run 013: clock slew 57.3 ps at SS in the router's report, partition offsets 21 ps apart in flat timing.
   * - DR-21
     - The lanes' chain-end pins face the middle channel, about 100 um from the nearest rows, and their own drivers reached 78 to 111 ps at SS on those nets as routing gave them 16 or 22 fF. The B ECO cannot buffer them, since no row lies near the pins, and the B limit is 100 ps.
     - serious
     - The top routes the partitions' chain-end nets at double spacing.
     - Router's slew report, the B ECO's slew repair, and sign-off ``electrical`` of ``spmv_top_b``.
     - Run 013: 82 ps worst on those nets in the router's report; the B ECO ended with no slew violation.
   * - DR-22
     - The B netlists were judged level by level only. The flat timing, the scan shift and the reset simulation ran on the A netlists with the A constraints, on the router's extraction, which reads hold about 1.4 ps better than sign-off's. B adds 5 ps of hold uncertainty to boundary paths whose flat slack in A was about +7 ps, so a B top could pass its own sign-off and fail flat.
     - serious
     - ``make checks-b`` runs flat timing (``func`` and ``shift``, setup at SS, hold at SS and FF) with the B constraints, scan shift through all twelve chains and the four-state reset on the B netlists. Flat timing of both steppings reads the parasitics of each level's sign-off run, each corner's file with its corner, and fails on a missing file. ``make signoff`` runs it after the B sign-off runs and fails with it.
     - ``make checks-b`` in ``make signoff``. Spoilt cases in ``make check-cases``: B constraints with 30 ps of hold uncertainty, a sign-off SPEF removed, swapped scan inputs in the B lane.
     - Run 016: PASS in both steppings. Flat hold at FF +4.9 ps (A) and +0.7 ps (B), worst boundary path +15.7 ps and +10.7 ps.
   * - DR-23
     - The partition boundary minimum budgets (20 ps in, -15 ps out) allow 5 ps of variation on the launching tree, while the targets check allows 30 ps between the mean clock arrivals of the top and each partition, and run 013 measured 21 ps.
     - serious
     - Flat timing writes the worst 20 paths through a partition pin for hold at FF and SS and setup at SS, with the mean clock arrival of each level and an estimate of each slack at an offset of 30 ps (``boundary_func.txt``, ``boundary_shift.txt``). Boundary hold is judged there, at the measured offsets, in both steppings. The budgets stay, and the offset limit of the targets check stays a limit on the tree, not a proof of boundary hold.
     - ``make checks`` and ``make checks-b``.
     - Run 016: the levels' mean arrivals lie 9.9 ps apart at FF. The worst boundary hold at FF is +15.7 ps (A) and +10.7 ps (B). At an offset of 30 ps the estimate falls to -10.0 ps in B, so a tree that used the whole 30 ps would fail the flat check.
   * - DR-24
     - Every Liberty view was written from the ``func`` constraints, with ``scan_en`` held at 0. The top's ``scan_out`` is gated by ``scan_en``, so the views had no arcs on the scan outputs and no checks on ``scan_in`` or ``scan_en``, and the chip could not time scan shift between the engines.
     - serious
     - ``shift`` views at slow, typical and fast for every level in both steppings, from the shift constraints with ``scan_en`` free, named by mode in the hand-off. ``scripts/shift_view.py`` fails a shift view without setup and hold on ``scan_en`` and each ``scan_in`` bit or without a clock arc to each ``scan_out`` bit, and ``make handoff`` fails with it.
     - ``make handoff`` in ``make signoff``; the spoilt case ``check-case-shift-view`` (a ``func`` view).
     - Run 016: all 18 shift views of the six configurations pass. ``runs/excerpts/shift_views.txt`` shows the arcs and checks of ``spmv_top`` and ``spmv_top_b``.
   * - DR-25
     - No constraint gave ``scan_en`` an input delay, so neither the flow's repair nor sign-off, whose modes hold it constant, timed its paths. With the budget of ``scan_in`` (0 ps at the earliest), its hold at the flip-flops' SE pins missed by up to 54.2 ps at the top, 55.2 ps in the lane and 50.9 ps in the reduce at SS.
     - serious
     - ``scan_en`` takes the budget of the scan inputs in both modes' constraints. The flow's repair frees ``scan_en`` and so meets its hold, and the shift views only lift the case analysis. ``make check-scan-enable`` times its setup and hold at the SE pins and the clock gates' test enables with the shift views' constraints, in both steppings.
     - ``check-scan-enable`` in ``make checks`` and ``make checks-b``; the spoilt case ``check-case-scan-enable`` (``scan_en`` allowed to change 100 ps before the clock).
     - Run 016: worst ``scan_en`` hold at FF +28.9 ps at the top, +11.6 ps in the lane and +14.0 ps in the reduce, and +23.9, +6.6 and +9.0 ps in B (the check, committed after run 016 had started, was run on its layouts and sign-off parasitics). Run 017 runs it in ``make signoff``..
   * - DR-26
     - ``flow/cts.tcl`` clocks each SRAM 40 ps ahead of its earliest driving register, and no document derived the lead. The 10% derate for the SRAMs' typical-only views covered their delays but not their own setup and hold times, which were used unchanged at SS and FF. With that margin the B databases of run 014 missed hold at SRAM data pins by up to 1.8 ps.
     - serious
     - The specification derives the lead for the read and write paths (SRAM path figures). The SRAM setup and hold times take 10% (``set_timing_derate -cell_check``) in every constraint set that times an SRAM and in flat timing. ``make sram-timing`` reports the worst setup and hold into and out of the SRAM pins, as estimates.
     - ``make sram-timing-all`` in ``make signoff``; sign-off ``slack`` of both partitions in both steppings; the spoilt case ``check-case-sram-timing``.
     - Run 015 found the B misses and closed them on new layouts. Run 016: worst hold at an SRAM input at FF +5.8 ps (lane) and +7.0 ps (reduce) in A, +1.5 ps and +2.2 ps in B, on sign-off's parasitics. Sign-off ``slack`` passed at both partitions in both steppings..
   * - DR-27
     - The Makefile's stamps hashed ``func.sdc`` but not the ``common.sdc`` that it sources, so an edit of ``common.sdc`` re-ran no layout stage.
     - serious
     - The stamps of every stage hash ``common.sdc`` too.
     - Every rebuild from a fresh clone.
     - Run 015 and run 016 rebuilt the layouts on the changed constraints.
   * - DR-28
     - The floorplan check ran on the placed lane in CI and at the top only on a hand-made case, so the routed top was never held to its plan.
     - minor
     - ``check-floorplan-routed`` runs the floorplan check on the routed top in both steppings: partitions in the plan's slots, channels at most 10 um and free of cells, pins on their edges.
     - ``make checks`` and ``make checks-b``; spoilt cases with a tie cell in a channel and two lanes swapped.
     - Run 016: 25 of 25 items passed in both steppings.
   * - DR-29
     - ``flow/cts.tcl`` edited the database directly (unplugged pins, hand-split nets, Liberty text parsed with table interpolation, a search over combinations of delay buffers), and ``flow/scan.tcl`` destroyed and recreated every flip-flop with database calls.
     - minor
     - Both are labelled steps of tool commands (``insert_buffer``, ``connect_pin``, ``disconnect_pin``, ``make_instance``, ``delete_instance``), and the search is a direct choice with the same result. The partitions' insertion delay is still read from their slow views, since the timer gives no figure for it per instance.
     - Equal DEF hashes of every stage at every level before and after the rewrite.
     - The rewrite gave the same 4_scan, 5_place, 6_1_cts and 6_final DEF at all three levels as the layouts of run 014. Run 016 rebuilt them with the later constraint changes.
   * - DR-30
     - The Makefile named message codes of the synthesis tool.
     - minor
     - The line moved to the tools include (``SYNTH_SUMMARY``), and no other file outside ``tools/`` names the four tools' commands or messages.
     - A search of the repository for the tools' names, commands and message codes.
     - No match outside ``tools/``.
   * - DR-31
     - The README gave the clock transition at TT against a target at SS. The specification said hold margins were applied at some endpoints only, while the flow applies ``HOLD_MARGIN`` at every endpoint, and it said that the requirements ask for the FIFO depth nearest the size estimate.
     - minor
     - The README gives sign-off's worst clock pin slew at SS against 80 ps (``make clock-slew``, read from each sign-off run), and the specification states the margins and the FIFO depth as the flow and the specification choose them.
     - ``make clock-slew`` in ``make signoff``, with its spoilt case.
     - Run 016: sign-off's worst clock pin slew at SS is 47.8 ps (lane), 56.0 ps (reduce) and 57.4 ps (top, at a partition clock pin), the same in B, against 80 ps..
   * - DR-32
     - Release 1.1 shrinks both partitions to 70% and the top with them, and at that area two stacked SRAM columns (84 um) no longer fit a lane that gives the top about 1.5:1. The new floorplan takes four risks, each with the case that shows it.

       - SRAM pin access. The lane's four SRAMs stand in one row along its north edge, each pair facing a channel of rows 9.72 um wide. Edge pins beside the outer SRAMs are reached only over an SRAM, and in run 018 (attempt 1) they cost the top's boundary paths 130 ps (``u_lane2/cmd_out_data[80]`` to ``u_lane3/cmd_in_data[80]``, 812 ps through 25 buffers).
       - Hold room. The hold cells at the SRAM pins and at the input pins compete for those channels and for the rows below the SRAMs, against the limit of 8% of cell area and the B ECO's 4% of instances.
       - IR density. Each partition draws the same power over about 20% less area with the same grid. In run 019 the reduce's register files read 0.823% on ``VSS`` against its 0.8%, with one M5 strap of each net crossing each of them.
       - Top aspect. The lanes' edge pins below the SRAM row set the lane's height, and the top comes to 1.446:1.
     - serious
     - The plan in the specification (Region sizes, Top floorplan, Partition floorplans): SRAM pairs facing channels of tapped rows, the lane's edge pins below the SRAM row on M4 and M6, all lanes in R0 on a 0.192 um grid with a row channel of 6.576 um, 3 um bands at 35% density on both sides of each SRAM channel and along the input pins, the reduce sized with its own placement growth, M5 straps every 2.7 um over the reduce's register files, and the top's bumps on the new die. The top's west strip stays 15.12 um, since narrower strips overflowed or detoured the command bus.
     - - SRAM pin access: the floorplan check (``scripts/check_floorplan.py``) items ``macros/orientation`` and ``pins/below_sram_row`` on the placed lane in CI, with the spoilt cases ``tests/cases/floorplan/sram_turned.sed`` and ``pin_beside_sram.sed``; sign-off's ``slack`` and ``electrical`` at the top for the boundary paths.
       - Hold room: the targets check (``scripts/check_targets.py``, hold-cell share), with the spoilt case ``tests/cases/checks/hold_upsized.sed``; the ECO's count (``eco/count_changes.py``), with ``tests/cases/eco/moved.def``; ``make hold-near-pins`` reports the hold cells near the SRAM and input pins.
       - IR density: sign-off's ``ir`` at every level, with the top's bumps held to its die by ``make check-bump-pattern`` and its spoilt cases ``tests/cases/checks/bump_missing.sed`` and ``bump_shift_misstated.sed``, and the top held at its worst bump alignment (DR-34).
       - Top aspect: sign-off's ``goals`` on ``die_area_um2`` at every level, and the floorplan check on the routed top (``check-floorplan-routed``) and on the top's plan in CI, with the spoilt cases ``top_cell_in_channel``, ``top_lanes_swapped``, ``top_open_channel``, ``top_wide_channel`` and ``top_lane_mirrored`` under ``tests/cases/floorplan/``. No check holds the ratio itself.
     - - SRAM pin access: run 020 (record, commit ``c4bd803``) routed every level with 0 violations, and the top's boundary paths had +197.9 ps of setup and 89.6 ps of worst transition. The lane's pins of run 021 pass ``pins/below_sram_row`` (DR-37).
       - Hold room: run 020 read hold cells at 3.2%, 2.0% and 4.5% of cell area (B 3.44%, 2.36% and 4.51%). On the layouts of run 021, 751 of the lane's 1,404 hold cells lie within 10 um of an SRAM pin and 78 within 10 um of an input pin (``make hold-near-pins``).
       - IR density: run 019 found the reduce's register files at 0.823% and gave them straps of their own, after which run 020 read 0.38% (lane), 0.43% (reduce) and 2.09% (top).
       - Top aspect: runs 018 and 019 laid out five trial floorplans and three west strips, and run 020 signed off the top at 271.728 x 187.92 um (1.446:1). Run 021 (release) compared these figures.
   * - DR-33
     - The B ECO timed hold on the layout tool's own extraction of the A layout, which leaves out the resistance of the vias, so sign-off read B hold 1.8 to 3.0 ps worse than the ECO (runs 020 and 021). The margins of 3 ps and 5 ps were set for each level by that gap and, at the lane, by the 4% change limit, and the top passed at +1.2 ps with no change made.
     - serious
     - The ECO starts from the parasitics of the level's A sign-off run, SS at the slow corner and FF at the fast corner, and after each round replaces them with the layout tool's extraction on the nets that it routed again only. The B views are written from sign-off's files with those nets replaced. One margin of 2 ps holds at every level, derived in the specification from the gap left on the same layouts. ``make signoff`` starts each level's ECO when its A run has ended.
     - ``make eco-spef-cases`` (in ``make check-cases``): a second ``read_spef`` replaces the nets that it names and keeps the others, and a spoilt case that replaces one net too many fails, as does a subset that names a net the extraction lacks. Sign-off's ``slack`` on the B layouts of all three levels.
     - Run 023 (record, commit ``d882aff``), then the release run 024 (commit ``5b8e0b2``): the ECO and sign-off read B hold at FF of +2.1 and +2.1 ps (lane), +2.1 and +1.6 ps (reduce) and +3.8 and +3.8 ps (top), a gap of at most 0.5 ps, against 1.8, 3.0 and 1.9 ps in run 021. The ECO changed 0.23%, 0.10% and 0.65% of the instances. ``make eco-spef-cases`` ran in ``make check-cases`` in both runs. ``make signoff`` took 73 minutes (61 and 66 in runs 020 and 021).
   * - DR-34
     - The chip places its 32 engines under one bump grid, so most engines see it shifted against their own die, while the top's drop was judged only with the bumps centred on the engine. With the grid shifted by half a pitch in x and in y, a 16 um pad met one M9 strap of its rail every 10.8 um, M8 alone spread the current, and the top dropped 2.44% on ``VSS`` against its 2.2%. The drops of runs 019 and 020 also differed (0.53% and 2.03%) because run 019 counted the partitions at 0 mW.
     - serious
     - The top's M8 and M9 straps stand every 5.4 um a rail (the pitch's reason is in DR-53), so that a pad meets two or three straps and M8 spreads the current at half the resistance. The top's configurations hold the worst alignment (shifted 21.6 um in x and 25.5 um in y), written by ``scripts/bump_pattern.py`` with pads cut at the die's edge. ``make ir-alignments`` fails a run that counts the partitions at 0 mW.
     - Sign-off's ``ir`` on the top in every whole run, at the worst alignment; ``make ir-alignments`` for the other three; ``make check-bump-pattern`` in ``make checks`` and ``make checks-b``, with spoilt cases (a bump left out, a shift stated that the table was not written for).
     - Run 022 (commit ``26eabbf``) on the layout of release 1.1: 2.44% before the mesh, 1.38% after it. Run 023: sign-off's ``ir`` at the worst alignment 1.38% on ``VSS``, and ``make ir-alignments`` 1.26% (own alignment), 1.32% (x) and 1.36% (y), with every run counting the partitions at their own runs' power (155.5 mW). The B ECO of the new top passed (80 changes), and the release run 024 compared these figures.
   * - DR-35
     - The partitions' port cells stood wherever the placer put them. In release 1.1, 395 of the lane's port cells lay more than 16 um from their pins (the farthest 92.6 um), its input loads reached 8.6 fF against 1.0 to 2.5 fF in release 1.0.1, and the B ECO added buffers at 18 lane input pins, since the ``BUFx2`` that the constraints assume drove them over 50 ps.
     - serious
     - Every port buffer and port register of the lane and the reduce is found by query and placed within 16 um of its pin before global placement (Port cells in the specification). The largest load and the least transition limit of a partition input are derived from the assumed driver, the channel wire and the transition limits (3.6 fF, 145 ps in A and 95 ps in B).
     - ``make check-port-loads`` on the func views of both partitions in ``make checks`` and ``make checks-b``, with the spoilt cases ``pin_load_raised`` and ``pin_transition_lowered``; ``scripts/check_port_cells.py`` after placement and after routing and ``make check-port-cells`` in both steppings, with the spoilt case ``port_buffer_moved``; all three in ``make check-cases``.
     - Run 023: largest input load 2.06 fF in the lane (8.61 fF in run 021) and 2.24 fF in the reduce (6.03 fF), least transition limit 149.2 ps (A) and 99.2 ps (B), farthest port cell 14.21 and 13.48 um after routing, and no B ECO buffer at an input pin (18 at the lane in run 020). The three spoilt cases failed in ``make check-cases`` of runs 023 and 024.
   * - DR-36
     - The partitions' minimum budgets (20 ps in, -15 ps out) allowed no offset between the levels' mean clock arrivals in A and 5 ps in B, while the top chose its partition delay buffers at SS alone, and run 020 measured the means 10.3 ps apart at SS and 17.3 ps at FF, with the reduce's registers latest. The targets check allowed 30 ps at SS only, at which the worst boundary hold path would miss by about 5 ps in B.
     - serious
     - The specification derives the offset that the budgets allow (Clock offset between levels). The outputs between levels keep 15 ps more (-30 ps), which allows 15 ps in A and 20 ps in B. The top chooses its partition delay buffers at SS and FF together, from each partition's mean insertion delay at each corner, and the targets check holds the levels' means within 15 ps at SS and at FF (``CLOCK_OFFSET_MAX``).
     - The targets check of the top in ``make checks``, with the spoilt case ``reduce_branch_weak`` (the reduce's branch buffer as a ``BUFx2``) in ``make check-cases``, until flat timing took the limit over (DR-50). Flat timing in ``make checks`` and ``make checks-b``. Sign-off's ``slack`` at the partitions for the new output budget.
     - Run 023: the levels' means 11.5 ps apart at SS and 8.4 ps at FF in flat timing on sign-off's parasitics (10.3 and 17.3 ps in run 020), 4.8 and 6.5 ps in the targets check, worst flop-to-flop boundary hold at FF +18.6 ps (A) and +13.6 ps (B) (+16.4 and +11.4 ps in run 020). A correction from a global route's estimate in the tree's choice, tried in the development build, left the partitions 13 to 23 ps late and was taken out. ``reduce_branch_weak`` failed in ``make check-cases`` of runs 023 and 024.
   * - DR-37
     - ``make check-cases`` did not run the bump-pattern case or the floorplan check's own cases, although the README and run 019 said that it did, and neither whole run of release 1.1 ran ``make check-cases``. The floorplan check had no item for the lane's main rule, its edge pins below the SRAM row. The count of hold cells near the lane's SRAM pins in run 019 came from a script outside the repository.
     - serious
     - ``make check-cases`` runs every spoilt case under ``tests/cases/``, with ``check-case-bump-pattern`` and ``check-case-floorplan`` (the floorplan check's cases of CI) among its prerequisites, and ``make signoff`` runs it and fails with it. The floorplan check fails a lane whose west or east pin reaches above the lower edge of its SRAM row. ``make hold-near-pins`` counts each partition's hold cells within 10 um of an SRAM signal pin or an input pin, and the figures of the specification and of run 019 come from it.
     - ``make check-cases`` in ``make signoff``; the spoilt cases ``tests/cases/floorplan/pin_beside_sram.sed`` (``prod_out_data[0]`` moved up beside an SRAM) and ``hold_near_no_sram`` (the lane's report on the top's layout).
     - Runs 023 and 024 ran ``make check-cases`` in ``make signoff``, with every spoilt case failing its check. The routed lane passes ``pins/below_sram_row`` (780 of 780 pins), and ``pin_beside_sram`` fails it.
   * - DR-45
     - The 2 ps B hold margin rested on a gap of 0.4 ps from a development build that no run record holds, beside a table that gives 1.8, 3.0 and 1.9 ps for the same layouts, and every gap compared the worst slack of the ECO with the worst slack of sign-off, which may lie at another endpoint.
     - serious
     - The ECO writes the hold slack at FF of every endpoint, and ``make eco-gap`` joins that list by endpoint with the hold slack in the tables of the level's B sign-off run at FF. ``ECO_HOLD_MARGIN`` is the largest gap at a register or macro pin, rounded up (ECO hold margin in the specification). ``make eco-gap`` fails an endpoint whose gap exceeds the margin.
     - ``make eco-gap`` after the B runs (``eco/hold_gap.py``, which also fails on lists of different endpoints or an unread line).
     - Run 026 on the B layouts of run 024, reproduced by the ECO, against run 024's B sign-off tables: largest gap 1.33 ps (lane), 1.12 ps (reduce) and 0.77 ps (top), none over 2 ps. A first version timed the layouts again with a script of the project's own, which read the top's outputs up to 10.5 ps worse than the ECO and up to 22.5 ps worse than sign-off, and was replaced. On the layouts of run 031 the reduce's gap reached 2.24 ps at a register file's write address and ``make eco-gap`` failed, so the margin became 3 ps.
   * - DR-46
     - ``eco/spef_nets.py merge`` kept the couplings of sign-off's other nets to nodes of the nets that it replaced, and the extraction's couplings to nodes in its own numbering, so the merged file named nodes that it no longer held. It compared no units, so an extraction in fF would have been read as pF.
     - minor
     - A coupling between a kept and a replaced net becomes ground capacitance on its own net's node, as the timers read any coupling, so every net keeps its total. The merge fails when ``*T_UNIT``, ``*C_UNIT``, ``*R_UNIT`` or ``*L_UNIT`` differ.
     - ``make eco-spef-cases``: the spoilt cases ``tests/cases/eco/spef/signoff_coupled.spef`` (net a coupled to the replaced net b) and ``extraction_femtofarad.spef``.
     - Run 026: both cases fail the earlier script and pass (coupling) or fail as intended (units) with the fixed one. On the lane of run 024 the merge at FF grounded 316 couplings of sign-off's nets and 156 of the extraction's, and the ECO gave the same B layouts.
   * - DR-47
     - ``make signoff`` started a level's ECO whatever its A run gave, and the ECO read whatever parasitics lay under ``build/signoff/<level>``, so a failed A run or the parasitics of another layout gave a B stepping repaired on the wrong wires.
     - serious
     - The ECO step runs only when the A run's status is 0, and otherwise ends with status 1 and a log line. At its start the ECO checks that sign-off's ``report.json`` lists the A ``6_final.def`` with its SHA-256 and that each SPEF names the level and holds exactly the DEF's routed nets (``eco/spef_nets.py layout``).
     - The spoilt case ``other_layout`` in ``make eco-cases`` (the lane's B parasitics against its A layout).
     - Run 026: the ECO step with an A status of 1 wrote ``not run, the a run of spmv_lane failed`` and status 1, and with 0 ran the ECO. The check passed run 024's parasitics at all three levels and failed ``other_layout`` on 39 nets that the A layout does not route.
   * - DR-48
     - The partitions' input limits (3.6 fF and 50 ps at the driver) assume a ``BUFx2_ASAP7_75t_L`` at every partition input, while the lane's B ECO turned the output buffer ``output622`` (``cmd_out_flush``) into a hold cell, which all four lanes carry.
     - serious
     - The ECO sets every port buffer dont_touch, so the hold repair puts its delay cell on the buffer's input net. ``eco/count_changes.py`` fails a port buffer whose master changed.
     - The spoilt case ``tests/cases/eco/port_resized.def`` in ``make eco-cases``; ``make eco`` at every level.
     - Run 026: the lane's ECO kept ``output622`` a ``BUFx3_ASAP7_75t_SL`` and added ``hold5674`` ahead of it (40 added, 0 resized, hold +2.1 ps at FF). The count fails run 024's lane B on ``output622`` and passes the new one. The reduce gave run 024's layout again. The top changed with the lane's B views (80 changes, as before). No B sign-off run has been made on these layouts.
   * - DR-49
     - The partition outputs were timed at 3 fF, while the specification allows up to 4.25 fF of channel wire and 3.6 fF of input pin on the other side.
     - minor
     - The partitions' outputs are timed at 7.9 fF, derived in the specification (Partition ports), in their constraints and sign-off configurations. The top's outputs keep 3 fF.
     - Sign-off's ``sdc`` check holds the constraints to ``load_ff``, and its ``slack`` and ``electrical`` checks time the outputs at that load.
     - Run 026: the lane and the reduce rebuilt at 7.9 fF. Sign-off's ``slack`` and ``electrical`` alone gave setup at SS +111.2 and +82.5 ps, hold at FF +6.0 and +5.5 ps and worst signal slew 91.3 and 89.5 ps (run 024: +90.3 and +67.9, +5.7 and +5.4, 92.6 and 89.5 ps), and the ECOs ended at +2.1 ps with 35 and 42 changes. No whole run has been made.
   * - DR-50
     - The targets check held the levels' mean clock arrivals within 15 ps on the layout tool's own extraction, which read run 023's top 4.8 ps apart at SS and 6.5 ps at FF, while sign-off's parasitics read 11.5 and 8.4 ps. The limit is derived for the arrivals as sign-off times them, so a tree that read 14.9 ps could stand about 21 ps apart there, past the 15 ps of A and the 20 ps of B, and flat timing failed only on a negative slack.
     - serious
     - Flat timing, which reads each level's sign-off parasitics, holds the spread of the levels' means within 15 ps in A and 20 ps in B at SS and at FF (``CLOCK_OFFSET_MAX_a`` and ``_b``) and gives it in its closing line. The targets check no longer times the hierarchy. The specification's derivation (D + U - 5 with D = 15 ps, an output minimum of -30 ps) was checked and stands.
     - Flat timing in ``make checks`` and ``make checks-b``, with the spoilt cases ``offset_past_a`` and ``offset_past_b`` in ``make check-cases``, which delay the wire into the reduce's clock pin so that the levels' means lie 0.5 ps past the limit at SS on whatever layout the run has (``tests/cases/checks/clock_offset_sdc.py``).
     - Run 028 on run 024's build: 11.5 ps at SS and 8.4 ps at FF in both steppings, and the cases failed at 16.7 ps (A) and 20.6 ps (B) with delay-buffer swaps that matched only that layout's buffers. On the same build the cases that delay the reduce's clock wire fail at 15.5 ps (A) and 20.5 ps (B), and they replaced the swaps. No whole run has been made with the change.
   * - DR-51
     - The top's sign-off runs and the hand-off read the partitions' timing views from the layout tool's own extraction in A, and from the ECO's parasitics in B, not from the parasitics that each partition was signed off with. The hand-off's top views came from the own extraction too.
     - minor
     - ``make signoff-views`` writes every level's views in both steppings from its own sign-off run's parasitics, one corner a session, into ``build/<configuration>/signoff_views``. The top's sign-off configurations, ``make handoff``, ``make check-port-loads`` and the top's ``make check-scan-enable`` read them, and ``make signoff`` writes the partitions' views between their runs and the top's. The top's layout and ECO keep the earlier views, so that they need not wait for the partitions' sign-off (specification, Partition timing views).
     - Sign-off's ``slack`` and ``corners`` on the top in both steppings, and ``make handoff``.
     - Run 028 on run 024's build: the fast views' clock-to-output is the fast one (lane 230.8 ps at FF, 422.9 ps at SS). The top's setup at SS read +210.6 ps with the new views against +208.6 ps, its hold +6.5 ps (A) and +3.8 ps (B) with both, and ``corners`` passed. No whole run has been made with the change.
   * - DR-52
     - ``scripts/ir_drops.py`` compared the bump alignments by their larger rail alone, so every whole run judged ``VDD`` at the held alignment's 1.16% while the shift in y read 1.36% on ``VDD`` (run 024), and no document said why the larger rail binds. Shifts other than half a pitch had not been run.
     - minor
     - The specification shows that the held alignment's larger rail binds every rail of every alignment, since both rails have the same limit and ``make ir-alignments`` fails when a rail of another alignment reads a larger share of its limit. ``scripts/ir_drops.py`` prints each rail's worst alignment. Quarter-pitch shifts in x and in y were run once.
     - ``make ir-alignments`` in ``make signoff``, with the spoilt case ``ir_rail_higher`` (another alignment whose ``VDD`` alone reads more) in ``make check-cases``.
     - Run 027 on run 024's layout: the quarter-pitch shifts read at most 1.28% (``VSS``, x) and 1.26% (``VDD``, y), under the half-pitch shifts (1.38% and 1.36%), and ``ir_rail_higher`` fails.
   * - DR-53
     - The grid script, the specification and DR-34 called 5.4 um the densest pitch of the top's 1.6 um M8 and M9 straps, yet two such straps 1 um apart take 5.2 um, which the technology LEF allows.
     - minor
     - The grid script and the specification give the real reason: 5.4 um is the M7 straps' pitch and divides the bump pitch in x (43.2 um), and neither the M8 and M9 tracks nor the via arrays set it. The mesh stays at 5.4 um.
     - The grid script at 5.2 um on the top's floorplan.
     - Run 027: pdngen built the 5.2 um mesh without a message (71 M8 and 103 M9 straps against 68 and 99). Its drop was not measured.
   * - DR-54
     - Documents disagreed with their runs: the partitions' constraints gave 34 less 2, 5 and 5 ps as 20 ps and took half of B's uncertainty where the specification takes A's 5 ps; the specification put the development build's offset at 23.0 ps where run 023's record gives 18.8 ps; the integration notes named release 1.1 and run 020; the README put 11.5 ps 4 ps under the limit of 15 ps; some figures named no run; and the specification and ``eco/b_stepping.tcl`` described the ECO's hold basis from before it read sign-off's parasitics.
     - minor
     - The constraints and the specification give 22 ps, of which an input assumes 20 ps, with A's 5 ps. The specification gives 18.8 ps at SS and 16.1 ps at FF (the message of commit ``d882aff`` says 23.0 ps, which no record supports). The integration notes follow release 1.1.1 (run 024 on ``5b8e0b2``, figures of run 023), the README gives 3.5 ps, and the figures name their runs. The ECO's comments and the specification describe its timing on sign-off's parasitics.
     - Reading against ``runs/023-record-1.1.1.rst``, ``runs/024-release-1.1.1.rst`` and the builds of run 024.
     - Documents only. ``ECO_HOLD_MARGIN`` and its derivation were left as they are.
   * - DR-55
     - The plan gave the next state of a count bit as AOI21(XOR2(``count_n[k]``, ``carry[k]``), ``full_n``, ``kill``) with ``carry[k]`` read as the OR of the complements below k and no increment in any gate. Worked through from 0, that count runs 0, 1022, 0, 1022 whatever the closes.
     - serious
     - The plan's text was wrong, not the gate list: ``carry[k]`` is NOR2(``sum_n``, ``carry_n[k]``), high when a row sum arrives and every bit below k is one, and ``carry_n[k]`` is the OR of the complements below k. The specification now gives both.
     - ``equiv`` of ``spmv_reduce_c`` proves the C layout equal to the netlist of the patched RTL, and its ``gatesim`` runs the C testbench on the C netlist, both in the C sign-off run.
     - Run 030: ``equiv`` passed on the C layout (6 of 6 items). Run 032: SIGNOFF PASS at ``spmv_reduce_c`` and ``spmv_top_c``, ``gatesim`` included (the C testbench on the C netlists).
   * - DR-56
     - The nets of the change were longer or more loaded than the 28 um and two loads that a spare may drive: the merge's valid 120 um from the drain with one repeater (12.3 fF, about 158 ps), and ``full_n``, ``kill`` and the status flag each at ten gates. The first ECO read 272 slew violations up to 497 ps.
     - serious
     - The valid is repeated three times on the way and by two buffers near the count, ``full_n`` and ``kill`` come from three gates each and the status flag from two buffers, each bit's next-state gates stand beside its flip-flop, and a status gate taken far from its entry registers drives them through a buffer there. The mux spare became ``AO22x2`` and the spare flip-flop ``SDFHx2``, whose outputs carry doubled pins or a chain besides the new loads. The ECO fails on any slew violation on the own extraction.
     - The ECO's own check; sign-off's ``electrical`` on ``spmv_reduce_c``.
     - Run 030: 0 slew violations on the own extraction after the changes (272, 114, 34, 15 and 9 on the way).
   * - DR-57
     - The 28 um limit rests on the rising output of a NAND2x1 at 80 ps of input transition with 1.2 ps to spare, while a spare's input may reach 100 ps, NOR2, AOI21 and OAI21 pull up through two PMOS in series, and an OR2 made of an AO22 puts two pins on each input net.
     - serious
     - Not re-derived. The limit and the pitches stand as derived from the NAND2x1. The C change meets 100 ps by its own buffers (DR-56), which the ECO checks.
     - None for the limit itself.
     - Open.
   * - DR-58
     - The half-left counts failed on the plan's own figures (22 inverters needed against 20 near, one buffer counted where four are needed), and a 25 um radius on the reduce's grid holds four or five clusters, while the SRAM stack leaves the east column of tiles only its two ends.
     - serious
     - The gate list was recounted from the working netlist, the reduce's cluster holds two buffers and three mux2, and a tile with 200 or more registers of the drain, the output buffer, the row merge or the result update gets a second cluster. The ECO reports, for each kind, the spares within 25 um of the registers that it connects to and how many it used.
     - ``build/spmv_reduce_c/reports/spares_near.txt`` of each C ECO.
     - Run 032: within 25 um of those registers the change left 17 of 27 flops, 16 of 26 XOR2, 25 of 40 mux2, and exactly half of the NOR2 (13 of 26) and buffers (13 of 26).
   * - DR-59
     - The new paths from an ungated spare flip-flop through an OAI21 into the gated entry registers had no hold budget, and the ECO adds no cells to repair them.
     - serious
     - The ECO times every path at FF with the B stepping's 10 ps of hold uncertainty on sign-off's B parasitics with its own nets replaced, and fails on a negative slack; sign-off's C run times them again.
     - The ECO's own check; sign-off's ``slack`` on ``spmv_reduce_c``.
     - Run 030: worst hold +2.1 ps at FF (the B stepping's own worst path) and setup +73.8 ps at SS on the ECO's timing. Run 032: sign-off read the C reduce at +3.1 ps hold and +75.0 ps setup, as the B reduce.
   * - DR-60
     - The C views came from B's parasitics with only the touched nets extracted again, so the new wires' coupling to untouched nets was missing, and no check holds the wiring of untouched nets, which the router may move.
     - minor
     - The top's C sign-off and the hand-off take the C reduce's views from the parasitics of the reduce's whole C sign-off run (``make signoff-views STEPPING=c``), which extracts the whole layout. The wiring of untouched nets is not held by any check.
     - Sign-off's ``spmv_top_c`` run on those views.
     - The views: run 032 (``spmv_top_c`` passed on them). The wiring of untouched nets: open.
   * - DR-61
     - The interface said that a row-block without RUNs reports 0, while a ROWBLOCK that closes a row opened in the previous row-block adds a row sum, so ROWBLOCK A, RUN row 5 without row end, ROWBLOCK B, FLUSH reports 1 for a row-block B without RUNs.
     - minor
     - The interface says that a row-block without RUNs reports 0 only after a FLUSH or a reset, and that a ROWBLOCK clears nothing, so its close counts toward the next status beat.
     - The C testbench's model compares every status beat of the random tests, which include row changes. No directed test of a ROWBLOCK close was added.
     - Directed test: open.
   * - DR-62
     - The plan claimed that equivalence matches the count's spare flip-flops to the RTL's ``row_sums`` registers, whose names differ, and that the synthesized count may be clock-gated while the spares run on the ungated clock.
     - minor
     - No register map was given. Sign-off's ``equiv`` matches renamed registers itself.
     - ``equiv`` of ``spmv_reduce_c``.
     - Runs 030 and 032: ``equiv`` passed (6 of 6 items, compared with ``scan_en`` = 0).
   * - DR-63
     - A tile whose free sites are under 20 times the cluster's area gets no cluster, so a cell at its far corner can lie 32 um (reduce) or 40 um (lane) from the nearest cluster.
     - minor
     - The floorplan check measures every placed standard cell against the nearest spare of each kind (``spares/<kind>/distance``, 25 um), so such a cell fails it.
     - ``make check-floorplan`` in CI (lane, placed), the routed top in ``make checks``, and the spoilt cases ``spare_flops_taken`` and ``spare_xor2_gathered``.
     - Run 025: every cell within 18.7, 21.7 and 20.3 um. The routed partitions' distances are not checked in ``make checks``.
   * - DR-64
     - Spares are released to PLACED for legalization, so later steps may move them after the distances were taken.
     - minor
     - The B ECO's count fails any spare that it moved, resized, removed or rewired (``eco/count_changes.py``), and sign-off's ``frozen`` holds the placement of the C layout against B.
     - ``make eco-cases`` (``spare_used``), ``frozen`` of ``spmv_reduce_c``.
     - Run 032: no spare changed in any level's B ECO, and ``frozen`` passed at ``spmv_reduce_c``.
