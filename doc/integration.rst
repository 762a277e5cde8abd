Integration
===========

``spmv_top`` is delivered as one hard macro of 307.152 x 205.2 um (run 004). The accelerator places one for each HBM pseudo-channel pair, 32 in all. The memory fabric feeds it from the west and the NoC router takes its results on the east. Its ports and everything seen at them are defined in :doc:`interface`, and its port budgets in :ref:`top-port-budgets`. This page lists what the chip needs beyond those.

Edges and pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 46 10 32

   * - Edge
     - Ports
     - Layer
     - Neighbour
   * - west
     - ``s_val_*``, ``s_desc_*``
     - M4
     - memory fabric
   * - east
     - ``m_res_*``
     - M4
     - NoC router
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - clock, reset and test
   * - north
     - none
     -
     -

The engine routes signals on M2 to M7 and its power on M8 and M9, so no chip-level wire crosses it. Each signal port has a buffer inside the macro. The constraints take each input as driven by a ``BUFx2_ASAP7_75t_L`` and each output as loading 3 fF, and the chip's drivers and loads must be no worse.

Clock
-----

``clk`` is the only clock. It runs at 800 MHz in functional mode and at up to 100 MHz in scan shift, and the constraints take a 50% duty cycle. No clock is generated inside the macro apart from the outputs of its clock gates. The Liberty views carry the macro's clock insertion delay, against which the chip balances its own tree. The port budgets count from the mean clock arrival at the engine's registers.

Reset
-----

``rst_n`` is active low and may change at any time, with no timing relation to ``clk``. Both of its edges pass a two-stage synchronizer inside, and all flip-flops except the synchronizer's are reset synchronously, so ``clk`` must run while the reset takes effect. ``rst_n`` held low across two rising edges of ``clk`` always resets the whole engine. The engine runs on for three edges after it sees ``rst_n`` low, and its stream handshakes change only after clock edges, so a router or memory port that is not reset at the same time sees ordinary AXI4-Stream signalling up to the reset, and no transfer completes while the engine is cleared. The interface manual gives the exact edges. ``rst_n`` must be held high in scan shift.

Scan
----

The engine has full scan in twelve chains, from ``scan_in[i]`` to ``scan_out[i]``, assigned to levels as :doc:`interface` states. To shift, ``scan_en`` is held high and ``clk`` runs at up to 100 MHz. All flip-flops then take their scan inputs and all clock gates are open. The scan ports have 2.0 ns of budget on each side in shift mode. Capture uses the functional mode with ``scan_en`` low. The two synchronizer flip-flops are on no chain. After scan insertion and stitching (run 004) each lane's two chains hold 1,611 flip-flops each, the reduce's 2,591 and 2,592, and the top's own 1,391 each. The longest chain at the top's pins is therefore 2,592 flip-flops.

Power
-----

The engine has one supply, with ``VDD`` and ``VSS`` pins on its M9 straps over the whole macro. It has no power domains and no level shifters.

The specification's static IR-drop limit of 3% per rail is used up inside the engine, as 2.2% from its M9 pins to the partitions and 0.8% inside each partition. The drop is judged from the M9 pins at the power of the workload run at the typical corner (TT, 0.7 V). The chip grid's own drop to those pins is therefore outside the engine's budget. In the workload run of run 005 each lane draws 29.14 mW and the reduce 37.93 mW, of which the SRAMs take 21.16 mW and 29.75 mW as their typical view gives it. These figures are estimates. The power of the whole engine is not stated here, because the top has no passing sign-off run yet.

Hand-off views
--------------

``make final LEVEL=<level>`` builds a level from its RTL to its merged GDS in ``build/<level>/``, and for a partition also the views that the top reads, in ``build/<level>/views/``. ``make views LEVEL=spmv_top`` writes the same views of the top from its routed database. ``make final-all`` builds the three levels in turn, partitions first, and ``make signoff`` runs ``final-all``, the sign-off of each level and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 12 40 22 26

   * - View
     - Content
     - File
     - Corners or modes
   * - GDS
     - merged layout of the level, with the partitions' own layouts at the top
     - ``6_final.gds``, ``views/<level>.gds``
     -
   * - LEF
     - abstract with pins, obstructions and supply pins
     - ``views/<level>.lef``
     -
   * - Liberty
     - timing model of the ports, from the routed layout and its parasitics
     - ``views/<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C), fast (FF, 0.77 V, 0 C)
   * - Netlist
     - Verilog of the routed design, without taps and fill
     - ``6_final.v``
     -
   * - SPEF
     - extracted parasitics
     - ``6_final.spef``
     - one set, as the PDK has one RC corner
   * - SDC
     - clocks and port budgets as the flow timed them
     - ``6_final.sdc``
     - ``func``

The Liberty views are timed with the ``func`` constraints of ``constraints/<level>/``. The constraints of both modes are copied to ``views/sdc/`` without the input driving cell, which the level above supplies.

The two SRAM macros of the PDK, ``fakeram_256x64`` and ``fakeregfile_128x64``, are abstract models. They have a LEF and a typical Liberty view only, and the GDS holds no layout for them. Timing inside the engine through an SRAM at the slow and fast corners, the hold closure at their inputs, and all power figures rest on that typical view and are estimates. The port arcs of the engine's own Liberty views do not pass through an SRAM.
