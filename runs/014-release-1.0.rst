Run 014: release 1.0
====================

Release 1.0 was signed off by one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``aea4c0e`` with an empty build folder, at 4 threads, in 110 minutes 48 seconds, with SIGNOFF PASS at all six configurations, the project's own checks passing and the hand-off views collected. Every sign-off run had the release bars: nothing may be open, an extra testbench does not count, and the ``record`` check compares each level's figures with ``runs/signoff.csv`` of run 013 instead of writing them. The layouts are those of run 013, built again from the committed files; the commits after ``400c370`` changed the testbench and documents only.

Closing lines
-------------

::

   SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_reduce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_top: 31 passed; not applicable: frozen, antenna, rebuilt
   check-scan spmv_lane: PASS, 2 chains of 3220 flops in all (1610 to 1610) shifted with the recorded length and inversion in 3235 cycles (1 s)
   check-scan spmv_reduce: PASS, 2 chains of 5181 flops in all (2590 to 2591) shifted with the recorded length and inversion in 5197 cycles (1 s)
   check-scan spmv_top: PASS, 12 chains of 20841 flops in all (1390 to 2591) shifted with the recorded length and inversion in 5197 cycles (5 s)
   check-reset spmv_top (netlist): PASS, 47 control outputs known at edges 6 to 40 after the release of rst_n, all of them from edge 1 (1 s)
   check-flat-timing: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (extracted parasitics, 17 s)
   check-targets spmv_lane: PASS, utilization 58.5%, SLVT 3.1%, hold buffers 3.6%, clock skew 30.8 ps (1 s)
   check-targets spmv_reduce: PASS, utilization 56.0%, SLVT 2.0%, hold buffers 1.6%, clock skew 12.2 ps (1 s)
   check-targets spmv_top: PASS, utilization 83.7% (strips west 35.4%, east 10.0%, south 37.1%), SLVT 2.6%, hold buffers 3.8%, clock skew 30.4 ps (6 s)
   checks: PASS
   count_changes: PASS, 65 changes (0.37%), SLVT 3.13%, hold buffers 3.71%
   count_changes: PASS, 83 changes (0.30%), SLVT 1.98%, hold buffers 1.73%
   count_changes: PASS, 24 changes (0.19%), SLVT 2.63%, hold buffers 3.83%
   SIGNOFF PASS spmv_lane_b: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS spmv_reduce_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_top_b: 32 passed; not applicable: antenna, rebuilt
   handoff spmv_top: 13 files in build/handoff/spmv_top
   handoff spmv_top_b: 13 files in build/handoff/spmv_top_b

The four partition ``handoff`` lines are like the top's. Every ``record`` check compared and passed (16 or 17 figures at each configuration, all within 2% of run 013, and the run left ``runs/signoff.csv`` unchanged).

Mutants at a release
--------------------

Without the lane's own testbench, the lane's mutants are judged by the top-level testbench alone. They gave 96.7% of all mutants and 85.0% of the control mutants (bars 85% and 70%), with four survivors:

::

   survivor 6 (all): rtl/spmv_lane.sv:119: cmd_out_row[7] inverted (Yosys's $dff, pin Q, bit 7 of 9)
   survivor 94 (control): rtl/spmv_lane.sv:119: cmd_out_last inverted
   survivor 96 (control): rtl/spmv_lane.sv:296: prod_fwd_valid inverted
   survivor 102 (control): rtl/spmv_lane.sv:114: u_slot_gate.enable stuck at 1

A mutant goes into every lane instance, and none of these four reaches the engine's ports for any input. ``cmd_out_row[7]`` and ``cmd_out_last`` are inverted by ``u_lane0`` into the copy that ``u_lane1`` registers and passes to its own tags and to the reduce, and inverted back by the mutated ``u_lane1``; the other copies go to open outputs. ``prod_fwd_valid`` drives nothing in any instance. The slot gate's enable stuck at 1 lets the copied fields change between slots, and every use of them in the next lane is qualified by ``cmd_out_read`` or ``cmd_out_write``. The lane's own testbench (``tb/spmv_lane_tb.sv``), which drives and checks the lane's ports, catches all four outside a release. A top-level check of the lane ports through the hierarchy was written and caught them, but sign-off's ``design`` check fails a testbench that reaches inside the design (``bench/inside``), so it was dropped. A fifth survivor of the same probe (a full adder's input tied high in column 34 of the multiplier's last carry-save stage) is killed by the directed product that ``0c5909f`` added to ``+test=fp_special``.

Hand-off
--------

``make handoff`` ended the run with 13 files in each of ``build/handoff/spmv_lane``, ``spmv_reduce``, ``spmv_top`` and their B folders, as ``doc/integration.rst`` lists them.

CI
--

CI (``.ci/run``, in a fresh clone with an empty HOME) passed on ``aea4c0e`` in about 15 minutes, during this run.
