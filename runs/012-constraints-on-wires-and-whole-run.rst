Run 012: constraints read on the wires, and the whole sign-off in one go
========================================================================

Runs 009 and 011 left two things open: sign-off read the top's stream input paths about 4.4 ps worse in hold than the router, for no known cause, and the whole ``make signoff`` had never run in one go from a clean checkout. This run found the cause, changed the flow and the ECO (commits ``bdf7ac8``, ``9c303d8``), and then ran ``make signoff SIGNOFF_FLAGS=--record`` once, in a fresh clone of ``b42323d`` with an empty build folder: every level to GDS, the whole A sign-off of each level, the project's own checks, the B-stepping ECO and the whole B sign-off of each level.

Cause of the gap at the inputs
------------------------------

The constraints give each port a budget from the register whose clock arrival lies nearest the mean (``at_mean_arrival``), and that register is chosen when the constraints are read. The flow read them as each stage opened its database, before any wire was known, so it chose on cell delays alone. Sign-off reads its parasitics first and the constraints after them (its ``timing/func/*/sta.tcl``), so it chose another register. The diagnosis ran on a rebuild of ``87e992c`` (the layouts of runs 009 and 011), with the router's timer and one path at a time, in a scratch folder:

=============================================================  ==============================  =================================
Reading of one input path at FF                                 top: ``s_desc_tdata[44]``       lane: into ``cmd_out_data[46]``
=============================================================  ==============================  =================================
constraints read before the parasitics (the flow's reading)     +10.6 ps                        +8.9 ps
constraints read after the flow's parasitics                    +8.0 ps                         +6.8 ps
constraints read after sign-off's parasitics                    not read                        +6.9 ps
sign-off, whole run (011 for the top)                           +3.7 ps                         not among the 5 worst
=============================================================  ==============================  =================================

The lane was read with the FF libraries alone; the top both with both corners and with FF alone, which gave the same +10.6 ps before the parasitics. Sign-off's parasitics of the top of run 011 were no longer at hand, so the last 4.3 ps of that path were not split further on the old layout; the new layout below splits them.

The order of reading accounts for 2.2 to 2.6 ps. The flow now reads the constraints again on each new set of wires: after global routing, on the extracted wires ahead of the last repair, in the final stage before its report and ``6_final.sdc``, in the B-stepping ECO after its parasitics, and in the partitions' views after theirs (``bdf7ac8``).

On the rebuilt top of ``bdf7ac8`` the worst hold path at FF is ``s_val_tvalid`` to ``u_value_skid.skid_valid``, and the rest of the gap splits in two:

=====================================================================  =========
Reading of ``s_val_tvalid`` to ``u_value_skid.skid_valid`` at FF       Slack
=====================================================================  =========
router, both corners, constraints after the flow's parasitics          +8.2 ps
router, FF alone, the same parasitics                                  +7.1 ps
router, FF alone, sign-off's FF parasitics                             +5.7 ps
sign-off (``--only slack``, then the whole run below)                  +5.6 ps
=====================================================================  =========

- About 1 ps comes from the corners: with both loaded, the budget register is the one nearest the mean at both, where sign-off takes one for each corner.
- About 1.4 ps comes from the extraction. Sign-off's extraction script (``parasitics/SS.tcl`` in its output) gives each via layer the platform's via resistance (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9). The layout tool's extraction leaves the vias out. Setting the same resistances on the technology's cut layers in the flow's database left the layout tool's SPEF unchanged to the last digit, so that change was dropped, and the gap stays (listed in the README).

The B-stepping ECO now repairs hold to a margin of 3 ps at every level (it was 2 ps at the partitions), and the registers behind both stream inputs of the top (``s_val_*`` and ``s_desc_*``, 650 registers) take 3 ps more (it was ``s_desc_*`` alone) (``9c303d8``).

The new layouts
---------------

The partitions' layouts changed a little (the lane's DEF has one component fewer, the reduce three cells fewer, and the lane's slow view asks about 21 ps less hold at ``cmd_in_data[46]``), their views with them, and the views once more with the order of reading, so the top was synthesized and laid out again; its placement and clock tree came out different. In the rebuild of ``87e992c`` the router's worst setup path at the top was an input of the descriptor stream at +77.6 ps (sign-off, run 011: +77.9 ps), through 12 buffers of a long wire; in this run the same kind of path has 9, and the worst setup path at the top is ``m_res_tready`` into ``u_reduce``. The router's last figures (``build/<level>/reports/final_summary.txt``):

=============  =========  ===========  ===========  ======  ================================
Level          Setup      Hold, SS     Hold, FF     Cells   Hold cells (share of cell area)
=============  =========  ===========  ===========  ======  ================================
spmv_lane      +67.6 ps   +8.7 ps      +7.1 ps      17,448  3.6%
spmv_reduce    +69.3 ps   +9.2 ps      +7.0 ps      27,335  1.6%
spmv_top       +173.7 ps  +19.1 ps     +8.1 ps      13,107  7.7% (6.3% in run 011)
=============  =========  ===========  ===========  ======  ================================

The top's hold cells rose from 1,736 to 2,048. The rise came with the stricter reading of the input budgets and with a new placement and clock tree, and was not split between the two. Their share, 7.7% of the cell area, lies close to the 8% allowed.

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ``b42323d`` with an empty build folder, at 4 threads, in 119 minutes 34 seconds, with no failing step in its log. Its closing lines:

::

   SIGNOFF PASS spmv_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS spmv_reduce: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS spmv_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   check-scan spmv_top: PASS, 12 chains of 20841 flops in all (1390 to 2591) shifted with the recorded length and inversion in 5197 cycles (4 s)
   check-reset spmv_top (netlist): PASS, 47 control outputs known at edges 6 to 40 after the release of rst_n, all of them from edge 1 (1 s)
   check-flat-timing: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions (extracted parasitics, 16 s)
   check-targets spmv_lane: PASS, utilization 58.5%, SLVT 3.1%, hold buffers 3.6%, clock skew 30.8 ps (1 s)
   check-targets spmv_reduce: PASS, utilization 56.0%, SLVT 2.0%, hold buffers 1.6%, clock skew 12.2 ps (1 s)
   check-targets spmv_top: PASS, utilization 83.7%, SLVT 3.3%, hold buffers 7.7%, clock skew 34.4 ps (5 s)
   count_changes: PASS, 65 changes (0.37%), SLVT 3.13%, hold buffers 3.71%
   count_changes: PASS, 83 changes (0.30%), SLVT 1.98%, hold buffers 1.73%
   count_changes: PASS, 47 changes (0.36%), SLVT 3.30%, hold buffers 7.79%
   SIGNOFF PASS spmv_lane_b: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS spmv_reduce_b: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS spmv_top_b: 31 passed; not applicable: antenna, rebuilt, record

With ``--record`` the ``record`` check wrote each level's figures to ``runs/signoff.csv`` rather than compare them; that file is the one committed with this record. The partitions' figures moved little from run 009 (the reduce's hold from +5.7 to +6.5 ps); the top's moved with its new layout.

==============  =========  ===============  =========  ==========  ======================  ====================
Level           Setup WNS  Hold WNS (FF)    Power      Cell area   IR drop, VDD and VSS    Worst signal slew
==============  =========  ===============  =========  ==========  ======================  ====================
spmv_lane       +75.9 ps   +5.4 ps          29.14 mW   2,696 um2   0.55%, 0.54%            87.9 ps (SS)
spmv_reduce     +78.7 ps   +6.5 ps          37.93 mW   4,111 um2   0.61%, 0.61%            90.8 ps (SS)
spmv_top        +169.0 ps  +5.6 ps          160.29 mW  1,973 um2   2.03%, 1.91%            99.3 ps (SS)
spmv_lane_b     +75.9 ps   +1.3 ps          29.14 mW   2,700 um2   as A                    87.9 ps (SS)
spmv_reduce_b   +78.7 ps   +1.6 ps          37.93 mW   4,116 um2   as A                    90.8 ps (SS)
spmv_top_b      +169.1 ps  +1.3 ps          160.30 mW  1,975 um2   2.03%, 1.91%            91.0 ps (SS)
==============  =========  ===============  =========  ==========  ======================  ====================

The top's 99.3 ps in A is at ``u_lane1/prod_in_valid``, whose limit in the lane's view is 122 ps; after the B ECO the top's worst is 91.0 ps, against the 100 ps of the B stepping. The worst hold at FF of ``spmv_top_b`` is ``u_slot_queue.g_entry[3].entry[3]`` to ``u_slot_queue.g_entry[0].entry[9]``, inside the top, no longer an input. Clock transition at TT: 37.3, 29.2 and 44.6 ps; port skew at SS 13.7, 6.6 and 19.6 ps. The flat timing across the hierarchy read its worst hold at FF across a boundary as +7.0 ps (``u_lane1/prod_fwd_data[15]`` to ``u_reduce/input_data[15]``).

Other runs of this session
--------------------------

- The session began with a rebuild of ``87e992c`` (the machine had no build folder) and its whole ``make signoff`` in a fresh clone. The lane and the reduce gave SIGNOFF PASS, each with its ``record`` check comparing 16 of 16 figures with those of run 009 and passing; the run was stopped in the top's sign-off once the cause above was found, since its layouts were to be replaced.
- A second ``make signoff`` on ``9c303d8`` was stopped after the lane passed, to add ``SIGNOFF_FLAGS`` so that the whole run could record its figures.
- CI (``.ci/run`` with an empty HOME, in a fresh clone) passed in 8 minutes 58 seconds on ``b42323d`` and in 9 minutes 23 seconds on ``65b22aa``.
- ``make final-all`` in another fresh clone of ``65b22aa`` gave the same DEF and GDS files as the whole run, byte for byte, at every level (GDS SHA-256 ``128b7592...`` lane, ``5ad4aba0...`` reduce, ``e7e013f3...`` top). The whole A sign-off of each level on that rebuild, without ``--record``, compared its figures with ``runs/signoff.csv`` and passed (53 minutes, the partitions side by side):

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS spmv_reduce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spmv_top: 31 passed; not applicable: frozen, antenna, rebuilt

  The B levels were not signed off again on that rebuild.
