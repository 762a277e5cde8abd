Run 005: the first whole sign-off of every level
================================================

The first whole runs of the sign-off command took each level with every check, on the routed layouts, the merged GDS and the extracted parasitics. They were made before the routed flow was committed, on a working tree that then went into commit ``d2d810b``. The lane ran first, then the reduce, then the top.

First runs
----------

The lane passed every check of its own and failed only on bookkeeping. Each check that the flow could not reach before routing still had a row in ``signoff/pending``, and sign-off fails a pending row with no failure under it. The record of figures in ``runs/signoff.csv`` had no row for the lane yet:

::

   FAIL  slack        36 of 37 items passed, 162 s
           fail pending/*: nothing fails under the pending row spmv_*:slack: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL spmv_lane (not signed off): 13 passed; failed: gatesim, routing, power, ir, drc, lvs,
           corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; open: record

The reduce ran after the pending rows had been removed, and failed only on the missing record:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for spmv_reduce: run once with --record, and commit it
   SIGNOFF FAIL spmv_reduce (not signed off): 27 passed; failed: record

The top passed 28 checks and failed three. The structure check found 64 unread inputs, bits 127 to 64 of ``s_desc_tdata``, which no descriptor kind uses and which the ingress does not store. The levels check failed because no passing run of the partitions yet stood behind their GDS. The record had no row for the top.

::

   FAIL  structure    5 of 6 items passed, 58 s
           fail unread_input: 64 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  levels       0 of 2 items passed, 0 s
           fail spmv_lane: no run of its own has judged this GDS
           fail spmv_reduce: build/signoff/spmv_reduce/report.json says FAIL
   SIGNOFF FAIL spmv_top (not signed off): 28 passed; failed: structure, levels, record

Fix
---

- ``signoff/pending`` was emptied, because routing, extraction and the whole timing now run at every level.
- The top's configuration allows the 64 reserved descriptor bits as unread inputs, with the reason that no descriptor kind uses them and the interface ignores them.
- Each level was run again with ``--record``, which writes its figures to ``runs/signoff.csv``.

Results
-------

The runs with ``--record`` started on commit ``d2d810b``. The lane and the reduce gave ``SIGNOFF PASS`` with 27 checks passed. The frozen, antenna, rebuilt, levels, goals and faults checks do not apply to a partition, and the record check only writes its figures on a first run.

=========================  ==================  ==================  ====================
Figure                     ``spmv_lane``       ``spmv_reduce``     ``spmv_top`` (first)
=========================  ==================  ==================  ====================
Verdict                    PASS                PASS                FAIL
Setup slack, worst         +75.9 ps            +78.7 ps            +150.0 ps
Hold slack, worst          +5.5 ps             +5.5 ps             +4.1 ps
Synthesized cells          11,741              22,950              6,957
Cell area                  2,686.7 um2         4,111.2 um2         1,938.8 um2
Die area                   9,950.8 um2         9,965.7 um2         63,028 um2
Power, workload at TT      29.14 mW            37.93 mW            43.70 mW
IR drop, worse rail        0.553%              0.614%              passed
Lines, branches covered    100%, 100%          100%, 100%          passed
Mutants caught             30 of 30            29 of 30            passed
``run_throughput_pct``     100                 100                 100
=========================  ==================  ==================  ====================

The top's column is its first whole run, before the fix. Its power counts the partitions as their own runs and views give them, so it is not the sum of the levels. Power and IR drop rest on the SRAMs' typical view and are estimates. The mutant that the reduce's bench misses inverts bit 0 of a constant in the reset value of ``u_result_block.read_enable``.

The top's run with ``--record`` was still going when this record was written, and its verdict is not given here.

Not run or not checked
----------------------

- Equivalence was proved with ``scan_en`` at 0 only, and the scan outputs were not compared. The project's scan shift check covers the chains.
- The crossings check did not search ``shift``, which only shifts the chains.
- DRC ran on a sample of windows (36 of 110 in the lane, 36 of 120 in the reduce, 131 of 651 at the top).
- LVS traced metal and vias to the cells' pins, since the PDK has no LVS deck.
- The project's own checks (``make checks``) were not run on these layouts. Flat timing last failed on earlier layouts (DR-8).
