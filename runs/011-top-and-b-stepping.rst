Run 011: the top signed off, and the B stepping at the top
==========================================================

The top was rebuilt on ``3e7b8bf``, which gives each gated ``scan_out`` its own port buffer, on the partitions of run 009. Its B-stepping ECO and sign-off followed, and the partitions' B sign-off was run again on the ECO script of this run.

A stepping of the top
---------------------

The first whole run, with ``--record``, passed 30 checks and failed ``record`` alone, because ``signoff/pending`` still listed ``spmv_top:record`` when the run started. The row was removed, and a second whole run without ``--record`` compared its figures with those of the first:

::

   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS spmv_top: 31 passed; not applicable: frozen, antenna, rebuilt

============================  ====================
Figure                        spmv_top
============================  ====================
Setup WNS at SS               +77.9 ps
Hold WNS at FF                +3.7 ps (``s_desc_tdata[44]``)
Power                         160.4 mW, with the partitions' own
IR drop                       2.03% on VDD, 1.91% on VSS (share 2.2%)
Cell area                     1,994 um2
============================  ====================

B stepping of the top
---------------------

The ECO of run 009's settings (hold margin 3 ps) changed one cell of the new top, and its B sign-off failed ``slack`` at FF on two descriptor inputs:

::

   fail hold/func/FF: -0.001326 ns (at least 0), s_desc_tdata[44] to u_descriptor_skid.skid_data[44]$_DFF_P_/D; 2 of 7215 endpoints miss

The A sign-off read the same path at +3.7 ps with 5 ps of uncertainty, while the router read it at +8 ps or more, so sign-off reads the descriptor input paths about 4.4 ps worse than the router. Four ECO settings were tried, each with its count from ``eco/count_changes.py``:

=========================================================================  ========================  =========
Setting                                                                    Cells changed             Verdict
=========================================================================  ========================  =========
Hold margin 7 ps for every end                                             2,450 (18.5%), 6 slews    fails 4%
3 ps margin, 5 ps more uncertainty at the registers behind both streams    1,742 (13.2%)             fails 4%
3 ps margin, 3 ps more behind ``s_desc_*``, plain hold repair               1,239 (9.4%)              fails 4%
The same, with the repair of missed ends only (tools hook)                 5 (0.04%)                 passes
=========================================================================  ========================  =========

The plain hold repair also pads every end that meets the margin narrowly once any end misses it, which took the third setting over the limit. The last setting is in ``eco/eco.mk`` and ``eco/b_stepping.tcl`` (commit ``ad28de8``).

The B sign-off of the top on this ECO passed ``slack`` (hold +0.6 ps at FF), ``frozen``, ``equiv``, ``electrical``, ``drc`` and the rest, but errored in ``power``, ``ir`` and ``levels``:

::

   ERROR power        0 of 1 items passed
         error run: macro.report: there is no file build/signoff/spmv_lane_b/report.json

The partitions' B sign-off (below) was running again at the same time and had emptied its folder. The top's B run was repeated once both had ended:

::

   SIGNOFF PASS spmv_top_b: 31 passed; not applicable: antenna, rebuilt, record


B stepping of the partitions
----------------------------

The ECO script changed in this run, so ``spmv_lane_b`` and ``spmv_reduce_b`` were signed off again on its output. Neither partition reaches the changed repair, since no end misses its 2 ps margin. The lane's ECO adds the same two input buffers, and the reduce's changes nothing.

Both gave SIGNOFF PASS again, with ``--record``, and the same figures as in run 009 (lane: setup +75.9 ps, hold +0.4 ps at FF, 2 cells added; reduce: setup +78.7 ps, hold +0.7 ps at FF, no change).
