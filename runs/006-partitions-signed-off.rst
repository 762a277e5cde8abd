Run 006: partitions signed off, top open
========================================

The partitions were rebuilt on commit ``46bea82``, whose routed repair holds signal slews to 100 ps for the B stepping, and run through the whole sign-off with ``--record``. The top's M8 and M9 mesh had been doubled in density just before (commit ``aef95af``), because the top's whole run on the earlier layout read a static drop of 3.08% on VDD (21.5 mV at ``u_lane0``) and 2.97% on VSS against its share of 2.2%, once the lanes' own power of 29.1 mW each was counted. M8 and M9 straps are near their maximum width of 2 um, so their pitch was halved to 10.8 um.

=================  =========  =========  ============  =========  ==========  ===========  ======================
Level              Verdict    Setup WNS  Hold WNS      Power      IR drop     Clock skew   Transition (signal)
=================  =========  =========  ============  =========  ==========  ===========  ======================
``spmv_lane``      PASS       +75.9 ps   +5.4 ps (FF)  29.14 mW   0.55%       29.3 ps      89.6 ps (router)
``spmv_reduce``    PASS       +78.7 ps   +5.7 ps (FF)  37.93 mW   0.61%       14.9 ps      91.1 ps (router)
``spmv_top``       FAIL       met        met           see below  see below   27.7 ps      99.8 ps (router)
=================  =========  =========  ============  =========  ==========  ===========  ======================

Powers are at the typical corner from the workload, and they and the drops rest on the SRAMs' typical-only views, so they are estimates.

The top's run on the doubled mesh failed one check, and was stopped before its DRC, levels and faults checks ended::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Placement gives ``rst_n`` a buffer, and the setup repair after the clock tree takes it out again, since the port's only bound is a maximum delay. Its IR check passed, but it ran while the partitions' own runs were still going, so it counted the partitions at their Liberty power alone and does not stand. Keeping the port buffer (a buffer inserted at the floorplan and marked dont-touch) and measuring the drop on the doubled mesh with the partitions' power are the next runs.

The project's own checks on these layouts: scan shift passes through all twelve chains (20,841 flops), utilization, SLVT share, hold-buffer area and per-level skew pass (lane 58.5%, 3.1%, 3.6%, 30.8 ps; reduce 56.0%, 2.0%, 1.6%, 12.1 ps; top SLVT 3.8%, hold buffers 5.1%). Three fail and stand in ``signoff/pending``: the levels' mean clock arrivals are 47.9 ps apart (the top's registers at 345.5 ps, the lanes' at about 300 ps), flat timing misses hold by 18.2 ps at SS on the top's descriptor inputs because of that offset, and ten ``scan_out`` bits are unknown after reset because their chains end on flops without a reset.

Unchecked: a later rebuild of the partitions from the same committed scripts gave DEF and GDS files whose hashes differ from those the passing runs judged. The flow had been run from a working tree with other edits in progress in between, and the cause was not found. The next session must rebuild every level from a clean checkout, compare, and run the whole sign-off again before the verdicts above are relied on.
