Run 030: the reduce's C ECO on a development build
==================================================

Run 030 took the reduce from synthesis to its C layout in the development build of commits ``5cabfdb`` to ``adc07ce``, one step after another: ``make LEVEL=spmv_reduce final``, sign-off's ``parasitics``, ``slack`` and ``electrical`` on the A layout (for the B ECO's parasitics), ``make LEVEL=spmv_reduce eco``, the same three checks on the B layout, and ``make LEVEL=spmv_reduce c-eco``, at 4 threads. The C ECO was then changed and run again on the same B database until it passed. No whole sign-off run was made here; the lanes and the top were not taken through their ECOs in this build.

The first C ECO, on a B database of the first spare plan (20 clusters a reduce, one of each kind and two NOR2, XOR2, mux2 and flop), met setup after a change to a carry tree, but its own extraction read 272 slew violations up to 497 ps. The gates had been placed wherever a spare of their kind was free, up to 100 um apart, and ``full_n``, ``kill`` and the status flag each drove ten gates from an ``AO22x1``:

::

   c_stepping: 76 spares used, 104 nets routed again
   c_stepping: touched nets 540.2 um before, 4965.5 um after
   spare_aoi21_14_0/B                    100.0  496.7 -396.7 (VIOLATED)

The reduce's spares were then put on a 16 um grid with two of most kinds and three mux2 a cluster, a second cluster in every tile with 200 registers of the drain, the output buffer, the row merge or the result update (three tiles), ``AO22x2`` as the mux and ``SDFHx2`` as the flop. The gate list took each function from its own kind within 25 um, repeated the merge's valid three times and split it near the count, gave ``full_n`` and ``kill`` three drivers and the status flag two, put each bit's next-state gates beside its flop and the clear's gates beside the drain, repeated the reset at its register, and buffered a status gate that lay far from its entry registers. The slew violations fell from 272 to 114, 34, 15, 9, 4, 3 and 0.

.. list-table:: The last C ECO of run 030
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Spares used, all kinds
     - 96 of 486 (10 flops)
   * - Nets routed again
     - 120, 449.6 um of wire before and 1,865.0 um after
   * - Setup at SS, own timing
     - +75.0 ps
   * - Hold at FF, own timing
     - +2.0 ps
   * - Slew violations
     - 0
   * - Run time of the ECO
     - 26 s

.. list-table:: Spares within 25 um of the registers that the change connects to (``spares_near.txt``)
   :header-rows: 1
   :widths: 14 14 14 14

   * - Kind
     - Near
     - Used
     - Left
   * - aoi21
     - 27
     - 10
     - 17
   * - buf
     - 26
     - 13
     - 13
   * - flop
     - 27
     - 10
     - 17
   * - inv
     - 26
     - 12
     - 14
   * - mux2
     - 40
     - 15
     - 25
   * - nand2
     - 13
     - 2
     - 11
   * - nor2
     - 26
     - 13
     - 13
   * - oai21
     - 26
     - 10
     - 16
   * - xor2
     - 26
     - 10
     - 16

Buffers and NOR2 keep exactly half. On this layout sign-off's ``frozen``, ``equiv``, ``electrical``, ``parasitics`` and ``slack`` passed on ``spmv_reduce_c`` with the B database as the frozen start:

::

   PASS  frozen       13 of 13 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  electrical   13 of 13 items passed, 140 s
   figures: period_ns=1.25 setup_slack_ns=0.074993 hold_slack_ns=0.002062

The ``frozen`` check holds the ports, pins, pin order, outline, placement, base layers and clock tree against the B layout, and the layers above M6. A first trial had listed M1 to M6 there, which sign-off reads as layers to hold, and it failed on 78 to 118 changes a layer. The change alters every routing layer of the partition, because the merge's valid and the clear cross up to 120 um. Keeping the wires of the nets that gained pins changed the counts little (80 to 118 nets a layer), and lowering the top routing layer to M4 on the routed database made the router route 3,634 nets anew, so both were dropped.

Not run here: the bench, gate simulation, coverage, mutants and layout checks of the C reduce, and the top's C configuration. The whole run of every configuration is run 031.
