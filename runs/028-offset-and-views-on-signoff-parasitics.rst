Run 028: the levels' clock offset and the timing views on sign-off's parasitics
===============================================================================

A read of release 1.1.1 found two checks judged on the layout tool's own extraction where sign-off's parasitics decide: the levels' clock offset in the targets check, and the partitions' timing views that the top's sign-off and the hand-off read. Both now use the parasitics of each configuration's whole sign-off run. This run repeats them on the build of the release run 024 (commit ``5b8e0b2``, layouts equal to run 023's), copied into a clone of commit ``4f5a845``. No layout was made again.

Clock offset
------------

The flat timing check holds the spread of the levels' mean clock arrivals, on sign-off's parasitics at SS and at FF, within 15 ps in A and 20 ps in B, and gives it in its closing line. ``make LEVEL=spmv_top check-flat-timing`` and ``STEPPING=b`` read:

::

   func   slow   mean clock arrival of the top's registers 349.6 ps, of the partition copies' u_lane0 -8.0, u_lane1 -11.5, u_lane2 -6.0, u_lane3 -3.4, u_reduce -6.6; the levels' means 11.5 ps apart
   func   fast   mean clock arrival of the top's registers 207.1 ps, of the partition copies' u_lane0 +2.1, u_lane1 -5.7, u_lane2 -2.2, u_lane3 -0.1, u_reduce +2.7; the levels' means 8.4 ps apart
   check-flat-timing: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions, and the levels' mean clock arrivals 11.5 ps apart at slow and 8.4 ps at fast, at most 15 (sign-off parasitics, 22 s)
   check-flat-timing b stepping: PASS, no negative slack in 2 modes, setup at slow and hold at slow and fast, across the top and its partitions, and the levels' mean clock arrivals 11.5 ps apart at slow and 8.4 ps at fast, at most 20 (sign-off parasitics, 19 s)

Run 023's targets check read the same layouts 4.8 and 6.5 ps apart on the own extraction. The spoilt cases were chosen by trying delay buffers for the reduce's branch on the top's netlist, in ``func`` alone. The ``BUFx4`` there gave the figures above, and:

.. list-table:: The levels' spread with the reduce's delay buffer changed (ps, flat, sign-off's parasitics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Delay buffer
     - SS
     - FF
     - Verdict at 15 ps (A)
   * - ``BUFx4`` (as built)
     - 11.5
     - 8.4
     - pass
   * - ``BUFx2``
     - 11.5
     - 7.8
     - pass
   * - ``BUFx3``
     - 15.0
     - 7.7
     - pass
   * - ``BUFx4`` in SLVT
     - 12.6
     - 7.8
     - pass
   * - ``BUFx4f`` (case ``reduce_delay_fast``)
     - 16.7
     - 7.7
     - fail
   * - ``HB1xp67``
     - 17.1
     - 12.5
     - fail
   * - ``BUFx3`` in SLVT (case ``reduce_delay_slvt``, B)
     - 20.6
     - 7.7
     - fail at 20 ps in B

``make check-case-clock-offset`` runs the two cases, which fail with:

::

   check-flat-timing: FAIL, func slow: the levels' mean clock arrivals 16.7 ps apart, over 15 (sign-off parasitics, 9 s)
   check-flat-timing b stepping: FAIL, func slow: the levels' mean clock arrivals 20.6 ps apart, over 20 (sign-off parasitics, 10 s)

The targets check no longer times the hierarchy, and its case ``reduce_branch_weak`` (39 ps) is gone.

Timing views
------------

``make signoff-views`` wrote every level's views in both steppings from its sign-off run's parasitics, one corner a session, into ``build/<configuration>/signoff_views``. Each session's log reads one corner's Liberty alone. The fast views' clock-to-output is the fast one: the lane's slowest arc (``cmd_out_data[18]``) is 230.8 ps at FF against 422.9 ps at SS, and the reduce's (``m_res_tdata[89]``) 222.9 against 406.5 ps. Against the views from the own extraction, the lane's clock-to-output arcs moved by -10.0 to +3.0 ps at SS and -4.7 to +4.3 ps at FF, and the reduce's by -7.1 to +0.3 ps and -2.7 to +1.8 ps. The B views moved by at most 2 ps, since the ECO's views already came from the A sign-off run's parasitics.

``signoff run signoff/spmv_top.toml --only slack,corners`` with the new views (``build/signoff-try/spmv_top_views``), against the whole run 024 with the old ones:

.. list-table:: The top's sign-off timing with each kind of partition view (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Own extraction (run 024)
     - Sign-off's parasitics
     - B, both kinds
   * - Setup WNS at SS
     - +208.6
     - +210.6
     - +210.6
   * - Hold WNS at FF (inside the top)
     - +6.5
     - +6.5
     - +3.8
   * - Worst hold at FF on a path from a partition output pin
     - +37.6
     - +35.8
     - +30.8
   * - Worst hold at FF at a partition input pin (``u_reduce/m_res_tready``)
     - +16.1
     - +16.0
     - +11.0
   * - Worst setup at SS on a path from a partition output pin
     - +396.9
     - +404.3
     - +404.3

Both runs passed ``slack`` and ``corners``. The first try of the A run failed to read a lane view that a second ``make signoff-views`` was writing at the time, and was run again. ``make handoff`` then collected 16 files for each of the six configurations, with every Liberty view and LEF from ``signoff_views``, and ``make check-port-loads`` and the top's ``make check-scan-enable`` passed on the new views in both steppings.

On the same build, ``make checks`` and ``make checks-b`` passed with the new views and the flat limit, and ``make check-cases`` passed, with every spoilt case failing its check (``reduce_delay_fast``, ``reduce_delay_slvt`` and ``ir_rail_higher`` among them, run 027).

Not run: a whole sign-off of any configuration with these changes, ``make signoff`` itself with its new step order, and ``make ir-alignments`` for the four usual alignments, whose runs of run 024 were compared instead.
