Run 008: reset at clock edges, clean rebuild and whole sign-off
===============================================================

The second review of the plan found that the asynchronously cleared reset synchronizer dropped ``s_val_tready``, ``s_desc_tready`` and ``m_res_tvalid`` at any point of a cycle, inside the setup window of a neighbour that is not being reset (DR-11). Both edges of ``rst_n`` now pass the synchronizer, and the three outputs are gated by the top's reset register (commit ``6e7bebe``). Every level was then rebuilt from an empty build folder and run through the whole sign-off.

Reset change
------------

The testbench now models the synchronizer and the reset register. It fails when a handshake output is high ahead of an edge that clears the engine, or changes later than a fifth of a period after a rising edge. ``+test=reset`` passes on the RTL, and the old gating, planted as ``tests/faults/reset_gating_async.patch``, fails it:

::

   caught by bench:run/test=reset: BENCH FAIL, after: error at cycle 457: handshake changed 0.313 ns after a rising edge

The first whole run of the lane then failed ``gatesim`` in all 24 runs. A partition's ``rst_n`` now comes from a register, which holds its power-up value for the first edges, so the partitions' assertions fired on the random start state:

::

   fail synth/test=workload: fails from ones: %Error: reduce_output_buffer.sv:124: Assertion failed in spmv_tb.dut.u_reduce.u_output_buffer.reserved_in_range

Each module's assertions now start after the first edge at which its reset register is set (commit ``2505c95``). The flag is read by assertions only, so the synthesized netlists did not change, and ``gatesim`` of the lane passed 24 of 24.

Partitions
----------

The lane and the reduce were built on ``13b7428`` from an empty folder, built a second time with the same DEF and GDS hashes, and run with ``--record``:

=============  ========  =========  ===============  =========  ==========  ==========
Level          Verdict   Setup WNS  Hold WNS (FF)    Power      Cell area   Checks
=============  ========  =========  ===============  =========  ==========  ==========
spmv_lane      PASS      +89.2 ps   +5.9 ps          29.11 mW   2,682 um2   27 passed
spmv_reduce    PASS      +109.3 ps  +4.2 ps          37.46 mW   4,070 um2   27 passed
=============  ========  =========  ===============  =========  ==========  ==========

Top
---

The top's whole run on the same partitions failed two checks, and was stopped after ``drc``, ``lvs``, ``levels`` and ``goals`` had passed, because its layout had to change. ``faults`` and ``record`` did not run in it (``faults`` passed in a run of its own on the RTL).

- ``constrained``: ``scan_out[2]`` to ``scan_out[11]`` were unconstrained in both modes. Commit ``65b912e`` had put an AND with ``scan_en`` at the end of every chain, to clear the nine unknown ``scan_out`` bits of ``check-reset``. The partitions' timing views are written in ``func``, where that AND is constant, so the views had no arc to ``scan_out``. The gates now stand at the top's ports only (commit ``fad0d24``).
- ``ir``: passed, with 2.03% on VDD and 1.91% on VSS (14.2 mV and 13.3 mV) against the top's share of 2.2%, on the doubled M8 and M9 mesh and with the partitions counted at the power of their own runs. The check failed only because ``signoff/pending`` still listed it, and the row was removed.

``electrical`` passed, so ``rst_n`` keeps its port buffer, and that pending row was removed too. Other figures of the top: setup +82.2 ps at SS, hold +6.9 ps at FF, clock skew 38.8 ps, port skew 20.7 ps, clock slew 38.2 ps at TT.

Own checks
----------

``make checks`` on the layouts of ``13b7428`` passed: scan shift through all 12 chains (20,841 flops), reset with 47 of 47 control outputs known from the first edge after release, flat timing in both modes at SS and FF, and the targets (utilization 58.3%, 55.5% and 83.7% of the top's core with its partitions; SLVT 3.2%, 3.6% and 1.6%; hold buffers 3.0%, 1.6% and 6.0%; clock skew 18.0, 20.5 and 36.7 ps for the lane, the reduce and the top).
