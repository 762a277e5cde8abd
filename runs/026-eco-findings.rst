Run 026: findings on the B ECO
==============================

Run 026 took the complete build of the release run 024 (A and B databases of every level, and the parasitics and reports of all six sign-off runs) into a fresh clone of ``0a1579f`` and worked through five faults of the B-stepping ECO. Every layout and timing job ran at 4 threads. No whole sign-off run was made, so the B layouts that changed here (the lane's, the top's, and both partitions after the load change) have not been signed off.

Gap of the ECO's hold at each endpoint
--------------------------------------

The ECO now writes the hold slack at FF of every endpoint in ``func`` and in ``shift`` (``scan_en`` at 1), and ``make eco-gap`` times the same B layout on the FF parasitics of the B sign-off run with the B constraints in a session of the fast corner alone. The ECO of commit ``7f58766``, with the port buffers' dont_touch left out and the lane's constraints of ``0a1579f``, was run on run 024's A databases and parasitics, and gave run 024's ``6_final.def`` at all three levels (``cmp``). ``eco/hold_gap.py`` then gave:

::

   hold_gap: PASS, worst gap +1.328 ps at u_multiplier.digit_one_1[2]$_DFF_P_/SI (shift), margin 2 ps
   hold_gap: PASS, worst gap +1.118 ps at u_result_block.g_bank[1].u_ram.u_regfile/ren_in (shift), margin 2 ps
   7487 endpoints, ECO's worst hold +3.815 ps, sign-off's parasitics +3.815 ps
     endpoints with a gap over 2 ps: 271
     +10.456 ps  shift scan_out[0]  ECO +41.217, sign-off +30.761
     +10.455 ps  func  s_val_tready  ECO +41.721, sign-off +31.266
   hold_gap: FAIL, worst gap +10.456 ps at scan_out[0] (shift), margin 2 ps, 271 endpoints over it

At register and macro pins the largest gap is 1.33 ps (lane), 1.12 ps (reduce) and 0.78 ps (top), with 18, 33 and 3 endpoints over 0.5 ps and none over 2 ps. ``ECO_HOLD_MARGIN`` stays 2 ps, now as 1.33 ps rounded up. The 271 ports of the top are its outputs. Timed again on the ECO's own merged parasitics with FF alone, they read the same 2.2 to 10.5 ps worse, so the gap comes from the port budgets: the ECO's session of two corners takes one reference register for both. Sign-off's own table of each B run (``timing/func/FF/sta.tsv``) was compared with both lists by a command typed in the shell, not by a script of the project. It reads the top's outputs 0.5 to 22.5 ps better than ``scripts/hold_endpoints.tcl``, and no endpoint of any level more than 1.334 ps under the ECO. ``make eco-gap`` fails at ``spmv_top`` for this reason and is not yet part of ``make signoff``.

``make eco-gap`` was then changed to compare the ECO's list with the hold slack of each endpoint in the tables of the level's B sign-off run at FF (``timing/func/FF/sta.tsv`` and ``timing/shift/FF/sta.tsv``), which are sign-off's own figures, and ``scripts/hold_endpoints.tcl`` was removed. On the same lists and run 024's tables it passes at every level, with the same endpoints in both lists:

::

   hold_gap: PASS, worst gap +1.334 ps at u_multiplier.digit_one_1[2]$_DFF_P_/SI (shift), margin 2 ps
   hold_gap: PASS, worst gap +1.124 ps at u_adder_tree.u_add_group.infinity_sign_1$_DFF_P_/SI (shift), margin 2 ps
   hold_gap: PASS, worst gap +0.768 ps at u_lane0/cmd_in_data[82] (shift), margin 2 ps

with 90, 364 and 3 endpoints over 0.5 ps, 3, 4 and 0 over 1 ps, and none over 2 ps. Every port reads better in sign-off than in the ECO (by at least 10.5, 14.9 and 8.2 ps at the worst port of each level). ``make signoff`` runs ``make eco-gap`` after the B runs.

SPEF merge
----------

The merge kept couplings from sign-off's nets to nodes of the replaced nets and took the extraction's couplings with the extraction's node numbers. It now turns each coupling across the two sides into ground capacitance on its own node and fails on differing units. On the lane of run 024 at FF it grounded 316 and 156 couplings. The ECOs read ``rerouted.spef`` and not the merged files, and the lane's ECO with the new merge gave run 024's layout again. The views are written from the merged files, and their timing was not compared with run 024's. With the script of ``0a1579f`` the two new cases failed:

::

   coupled: net a keeps a coupling to a node of the replaced net b
   units: the merge passed an extraction in fF against sign-off's pF

With the new script ``coupled`` passes and ``units`` fails as intended (``spef_nets: FAIL, units differ, *C_UNIT 1 PF ... and 1 FF``).

A run and its parasitics
------------------------

The ECO step of ``make signoff`` was made with ``build/signoff/status/spmv_lane`` at 1 and at 0. At 1 it wrote ``not run, the a run of spmv_lane failed`` and status 1. At 0 it ran the lane's ECO, whose new first step passed: ``spef_nets: 3 files hold the 19457 routed nets of build/spmv_lane/6_final.def, which build/signoff/spmv_lane/report.json signed off``. The spoilt case ``other_layout`` (the lane's B parasitics against its A layout) fails on 39 nets that the A layout does not route. After the load change below, run 024's A parasitics fail against the new lane layout (526 nets that it does not route, 220 that it routes missing), and ``other_layout`` then fails at the report's hash instead, so ``make eco-cases`` stops there until sign-off has run again on the new layout.

Port buffers
------------

Run 024's lane B had turned ``output622``, the buffer of ``cmd_out_flush``, from ``BUFx3_ASAP7_75t_SL`` into ``HB1xp67_ASAP7_75t_L``. With every port buffer dont_touch (788 in the lane, 588 in the reduce, 610 in the top) the hold repair put ``hold5674`` on the buffer's input net. The count now fails run 024's lane B and passes the new one:

::

   count_changes: FAIL, 1 port buffers changed master, first output622 BUFx3_ASAP7_75t_SL to HB1xp67_ASAP7_75t_L
   count_changes: PASS, 40 changes (0.23%), SLVT 5.20%, hold buffers 2.64%

The reduce's ECO gave run 024's layout again. The top's changed with the lane's new B views and kept 80 changes (0.65%), its ECO ending at +2.1 ps.

Partition output load
---------------------

The lane and the reduce were built again from synthesis with 7.9 fF on their outputs, since synthesis and every layout stage read the constraints, so their layouts differ from run 024's throughout. Sign-off's ``parasitics``, ``slack`` and ``electrical`` ran on them alone (``--only``, into ``build/signoff-try``), and the ECOs ran on those parasitics.

.. list-table:: Before (run 024, 3 fF) and after (run 026, 7.9 fF)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Lane, 024
     - Lane, 026
     - Reduce, 024
     - Reduce, 026
   * - Sign-off A, setup at SS
     - +90.3 ps
     - +111.2 ps
     - +67.9 ps
     - +82.5 ps
   * - Sign-off A, hold at FF
     - +5.7 ps
     - +6.0 ps
     - +5.4 ps
     - +5.5 ps
   * - Sign-off A, worst signal transition at SS
     - 92.6 ps
     - 91.3 ps
     - 89.5 ps
     - 89.5 ps
   * - ECO start, hold at FF
     - +0.8 ps
     - +0.6 ps
     - +0.4 ps
     - +0.5 ps
   * - ECO end, setup at SS and hold at FF
     - +89.8, +2.1 ps
     - +110.6, +2.1 ps
     - +66.1, +2.1 ps
     - +80.7, +2.1 ps
   * - ECO end, worst signal transition
     - 92.6 ps
     - 91.3 ps
     - 89.5 ps
     - 89.8 ps
   * - ECO changes
     - 40 (0.23%)
     - 35 (0.20%)
     - 28 (0.10%)
     - 42 (0.16%)

The larger setup slack comes with a new synthesis and placement, not from the load. The other sign-off checks, the B sign-off runs, the top on the new partitions, ``make check-port-loads`` and flat timing were not run on these layouts.
