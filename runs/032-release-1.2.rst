Run 032: the release run of release 1.2
=======================================

Run 032 was one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``a922251`` with an empty build folder, at 4 threads a job. It took 78 minutes, gave SIGNOFF PASS at all eight configurations with the release bars and every ``record`` check comparing run 031's figures, and passed every own check of the three steppings, ``make ir-alignments``, ``make check-cases``, ``make eco-gap``, the clock slew and SRAM reports and the hand-off (16 files for each configuration).

::

   SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_reduce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS spmv_lane_b: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS spmv_reduce_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_top_b: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS spmv_reduce_c: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS spmv_top_c: 32 passed; not applicable: antenna, rebuilt
   hold_gap: PASS, worst gap +1.611 ps at cmd_out_data[101]$_DFF_P_/SI (shift), margin 3 ps
   hold_gap: PASS, worst gap +2.243 ps at u_result_block.g_bank[0].u_ram.u_regfile/waddr_in[0] (shift), margin 3 ps
   hold_gap: PASS, worst gap +1.223 ps at u_value_skid.out_data[8]$_DFF_P_/D (shift), margin 3 ps
   signoff: PASS

The A layouts equal run 031's, since nothing that the A flow reads changed between ``adc07ce`` and ``a922251``. The B layouts differ, because the ECO's hold margin rose from 2 to 3 ps after run 031, and the C layout with them.

.. list-table:: Run 031 (margin 2 ps) against run 032 (margin 3 ps)
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Run 031
     - Run 032
   * - B ECO added (lane, reduce, top)
     - 36, 50, 18
     - 165, 125, 26
   * - B hold at FF, sign-off
     - +1.6, +2.1, +4.0 ps
     - +2.8, +3.1, +4.0 ps
   * - B hold cells (share of cell area)
     - 2.91%, 1.55%, 4.07%
     - 3.17%, 1.65%, 4.09%
   * - Largest gap of the ECO over sign-off (``make eco-gap``)
     - 1.60, 2.24, 1.12 ps
     - 1.61, 2.24, 1.22 ps
   * - C reduce, setup at SS and hold at FF
     - +75.0 and +2.1 ps
     - +75.0 and +3.1 ps
   * - C top, setup at SS and hold at FF
     - +210.1 and +4.0 ps (frozen failed)
     - +210.1 and +4.0 ps
   * - ``make signoff``
     - 86 min
     - 78 min

The levels' mean clock arrivals lay 10.7 ps apart at SS and 5.0 ps at FF in ``func`` flat timing, and flat hold at FF read +4.9 ps in A and +3.1 ps in B and C. The reduce's C ECO used the same 96 spares as in run 031 and took 23 s. CI (``.ci/run``) then passed in a fresh clone of ``2191e68`` with an empty HOME, alone on the machine: 11 steps passed, the C testbench among them, in 6 minutes 52 s.
