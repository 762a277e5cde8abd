Run 009: plain chain ends in the partitions, and the first B-stepping sign-off
=============================================================================

Run 008 showed that an AND with ``scan_en`` at the end of each partition chain leaves the partitions' timing views without an arc to ``scan_out``, since the views are written in ``func``. The gates were moved to the top's ports (commit ``fad0d24``), so the partitions went back to plain chain ends. This run rebuilt all levels, ran the whole A sign-off of every level, and ran the B-stepping ECO and its sign-off on the partitions.

Partitions
----------

The lane and the reduce were built on ``fad0d24`` from an empty folder and run with ``--record``. A second build on ``10fbaa4``, which only moved the router's hold-repair option into a tools hook, gave the same DEF and GDS (lane GDS ``cad1bd34``, reduce GDS ``71396a4c``), so the verdicts hold for the later commits too. The layouts came out exactly as those of run 006 (``46bea82``): every recorded figure is the same to the last digit. The differing hashes that run 006 reported came from edits to the working tree during that run.

=============  ========  =========  ===============  =========  ==========  ========  ============
Level          Verdict   Setup WNS  Hold WNS (FF)    Power      Cell area   IR drop   Clock skew
=============  ========  =========  ===============  =========  ==========  ========  ============
spmv_lane      PASS      +75.9 ps   +5.4 ps          29.14 mW   2,696 um2   0.55%     29.3 ps
spmv_reduce    PASS      +78.7 ps   +5.7 ps          37.93 mW   4,112 um2   0.61%     14.9 ps
=============  ========  =========  ===============  =========  ==========  ========  ============

Top
---

The top, built on ``10fbaa4``, passed 29 checks and failed two:

::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3], scan_out[4], scan_out[6], scan_out[7] and 1 more
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row spmv_top:record: remove the row

The port buffering skips an output that is constant in ``func``, and each ``scan_out`` is constant there once it is gated by ``scan_en``. Six of the twelve ports got a slew buffer from a later repair, and six did not. The scan stage now puts a ``BUFx2`` between each gate and its port (commit ``3e7b8bf``), which run 011 checks. Setup was +90.1 ps at SS, hold +6.5 ps at FF, IR drop 2.03% on VDD and 1.91% on VSS, and ``drc``, ``lvs``, ``levels``, ``faults`` and ``goals`` passed.

B stepping
----------

``make eco-all`` applied the B-stepping ECO to the A databases of the lane and the reduce above, and to the top's database of this run. The counts and the checks of ``eco/count_changes.py``:

=============  =========================================  =======  ==========  ============
Level          Changes (of instances)                      SLVT     Hold cells  Frozen cells
=============  =========================================  =======  ==========  ============
spmv_lane      2 buffers added at input pins (0.01%)       3.15%    3.58%       none moved
spmv_reduce    none                                        1.99%    1.62%       none moved
spmv_top       2 (0.02%)                                   1.15%    5.47%       none moved
=============  =========================================  =======  ==========  ============

``spmv_lane_b`` and ``spmv_reduce_b`` gave SIGNOFF PASS with ``--record`` (28 checks each), with ``equiv`` proving each B netlist against the frozen A netlist and ``frozen`` passing ports, pins, pin order, outline, clock tree and logic. The B constraints carry 10 ps of hold uncertainty and a 100 ps signal transition limit:

=============  =========  ============  ============  =====================
Level          Setup WNS  Hold WNS SS   Hold WNS FF   Cells added, resized
=============  =========  ============  ============  =====================
spmv_lane_b    +75.9 ps   +4.7 ps       +0.4 ps       2, 0
spmv_reduce_b  +78.7 ps   +4.5 ps       +0.7 ps       0, 0
=============  =========  ============  ============  =====================

The A closure's hold margin (``HOLD_MARGIN`` of 7 ps in the flow) carried the partitions through the larger uncertainty with less than 1 ps to spare at FF. The top's B sign-off waits for the top's A database of run 011.
