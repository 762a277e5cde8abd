Integration
===========

``spmv_top`` is delivered as one hard macro of 271.296 x 187.92 um (50,982 um2). The accelerator places one for each HBM pseudo-channel pair, 32 in all. The memory fabric feeds it from the west and the NoC router takes its results on the east. Its ports and everything seen at them are defined in :doc:`interface`, and its port budgets in :ref:`top-port-budgets`. It comes in three steppings with the same outline and pins: A, B, a hold and transition ECO on the frozen A databases with the same function, and C, a change of function in the reduce's metal layers on the B databases. This page lists what the chip needs beyond the interface for release 1.2, from the whole sign-off of the release run 032 (commit ``a922251``), which compared its figures with those of the record run 031 (commit ``adc07ce``), unless a figure names another run. The A layouts of the two runs are the same. Where neither run recorded a figure, the page says so.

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

``clk`` is the only clock. It runs at 800 MHz in functional mode and at up to 100 MHz in scan shift, and the constraints take a 50% duty cycle. No clock is generated inside the macro apart from the outputs of its clock gates.

The port budgets count from the mean clock arrival at the engine's own registers (the register nearest that mean is the reference of every budget). The chip must launch each input no earlier than that arrival and no later than 500 ps after it (560 ps for ``m_res_tready``), and capture each output with the same figures, as :ref:`top-port-budgets` lists them. The Liberty views carry this as the insertion delay of ``clk``, from the pin to the earliest and the latest register, which the chip's tree balances against. Runs 031 and 032 did not record these figures for release 1.2, whose tree also clocks the spare flip-flops. They are read from the ``clk`` pin of ``spmv_top_func_slow.lib``, ``spmv_top_func_typical.lib`` and ``spmv_top_func_fast.lib`` in the hand-off. The spread between earliest and latest includes the derate of 5% on each side of the tree, as the views are written with the constraints of ``func``. The B and C views differ from the A views by the ECOs, which leave the clock tree as it is (sign-off's ``frozen`` check holds it).

Reset
-----

``rst_n`` is active low and may change at any time, with no timing relation to ``clk``. Both of its edges pass a two-stage synchronizer inside, and all flip-flops except the synchronizer's are reset synchronously, so ``clk`` must run while the reset takes effect. ``rst_n`` held low across two rising edges of ``clk`` always resets the whole engine. The engine runs on for three edges after it sees ``rst_n`` low, and its stream handshakes change only after clock edges, so a router or memory port that is not reset at the same time sees ordinary AXI4-Stream signalling up to the reset, and no transfer completes while the engine is cleared. The interface manual gives the exact edges. ``rst_n`` must be held high in scan shift. The project's four-state reset simulation of the routed netlists finds all 47 control outputs that it watches known at every edge from the sixth to the fortieth after the release of ``rst_n``, in all three steppings (runs 031 and 032). The first edge at which each is known was not recorded.

Scan
----

The engine has full scan in twelve chains, from ``scan_in[i]`` to ``scan_out[i]``, assigned to levels as :doc:`interface` states. To shift, ``scan_en`` is held high and ``clk`` runs at up to 100 MHz. All flip-flops then take their scan inputs and all clock gates are open. Capture uses the functional mode with ``scan_en`` low. The two synchronizer flip-flops are on no chain. ``scan_out`` reads 0 outside shift. The chains hold the spare flip-flops too: 38 in each lane, 54 in the reduce and 26 at the top (:doc:`specification`, Spare cells). Runs 031 and 032 did not record the chains' lengths, which ``build/<level>/reports/scan_chains.txt`` of a build gives. Each SDFH flip-flop passes its inverted output on, so a bit arrives at ``scan_out`` inverted or not by the parity of the chain's length, as that report records it. The project's scan check shifts every chain of the routed netlists with these lengths and inversions, and passed in all three steppings (runs 031 and 032). At the top each chain takes the flip-flops of one clock gate in a row.

Power
-----

The engine has one supply, with ``VDD`` and ``VSS`` pins on its M9 straps over the whole macro. It has no power domains and no level shifters.

In the workload run (``+test=workload``) at the typical corner (TT, 0.7 V), with that run's activity and the extracted parasitics, the engine draws 162.3 mW: each lane 29.68 mW and the reduce 38.16 mW, which leaves about 5.4 mW to the top's own cells (run 032). The C stepping draws 162.3 mW too. Runs 031 and 032 did not record the SRAMs' share, which rests on their typical view. Glitch power is left out, since the activity comes from a simulation without cell delays.

The specification's static IR-drop limit of 3% per rail is shared between the engine and the chip. The engine's drop is judged under the bump grid below, at its own alignment and three others, since the chip's one grid over 32 engines stands shifted against most of them. A pad that a shift moves across the macro's edge is cut there, and a pad feeds the engine's M9 straps of its rail under it. ``scripts/bump_pattern.py`` writes the grid for a given shift.

.. list-table:: Bump grid of the engine's sign-off
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Pad
     - 16 x 16 um, on the engine's M9 straps (1.6 um wide, every 5.4 um a rail)
   * - Columns
     - 43.2 um apart for each rail, VDD and VSS alternating, a VSS column 18.4 um east of each VDD column
   * - Rows
     - 51 um apart, each row with both rails
   * - Engine's own alignment
     - VDD columns from x = 7.28 um, VSS columns from x = 25.68 um, rows at y = 17.5, 68.5, 119.5 and 170.5 um (7 VDD and 6 VSS columns, 4 rows)
   * - Alignments covered
     - the engine's own, shifted by 21.6 um in x, by 25.5 um in y, and by both, in every run of ``make signoff``
   * - Alignment in the top's sign-off configurations
     - shifted by 21.6 um in x and 25.5 um in y, whose rail reads the most (6 VDD and 7 VSS columns, 3 rows)

A shift of minus half a pitch gives the same pads as plus half a pitch. No other shift was run on release 1.2's layout. No alignment is the worst on both rails, and the configurations hold the one whose rail reads the most, which binds the other rail too (:doc:`specification`, Power and IR drop).

.. list-table:: Static drop of the engine's top grid, from its M9 straps to the partitions' pins, at each rail's worst alignment (limit 2.2%, runs 031 and 032)
   :header-rows: 1
   :widths: 20 50 30

   * - Rail
     - Worst alignment
     - Drop
   * - VDD
     - shifted 25.5 um in y
     - 1.37%
   * - VSS
     - shifted in x and y (the held alignment)
     - 1.39%

``make ir-alignments`` compared every rail of the other three alignments with the held alignment's 1.39% and passed in both runs. Their records give no other figure of the top's drop. Each partition's own grid drops 0.33% (lane) and 0.67% (reduce) below its pins (limit 0.8%, run 032). The engine therefore uses at most 2.06% of the 3% at any of these alignments, and 0.94% is left to the chip's grid and bumps.

Hand-off views
--------------

``make handoff`` collects the views of every level in every stepping into ``build/handoff/<configuration>/`` (``spmv_lane``, ``spmv_reduce``, ``spmv_top``, ``spmv_lane_b``, ``spmv_reduce_b``, ``spmv_top_b``, ``spmv_reduce_c`` and ``spmv_top_c``), each with a ``MANIFEST.txt`` that gives every file's source and SHA-256. ``make signoff`` ends with it, since the parasitics and the constraints come from the whole sign-off run of each configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 40 22 26

   * - View
     - Content
     - File
     - Corners or modes
   * - GDS
     - merged layout of the level, with the partitions' own layouts at the top
     - ``<level>.gds``
     -
   * - LEF
     - abstract with pins, obstructions and supply pins
     - ``<level>.lef``
     -
   * - Liberty
     - timing model of the ports from the routed layout and the parasitics of its sign-off run, one for each mode and corner as listed below
     - ``<level>_<mode>_<corner>.lib``
     - ``func`` and ``shift``, at slow, typical and fast
   * - Netlist
     - Verilog of the routed design, without taps and fill
     - ``<level>.v``
     -
   * - SPEF
     - the parasitics that sign-off extracted and timed
     - ``<level>.spef``
     - one set: sign-off's slow, typical and fast parasitics are the same file, since the PDK has one set of RC rules
   * - SDC
     - the constraints of each mode as sign-off read them, with the budgets' reference register resolved at each corner
     - ``<level>_func_SS.sdc`` to ``<level>_shift_FF.sdc``
     - ``func`` and ``shift``, at SS, TT and FF

Each Liberty view is written in a session of its own, from the routed layout, sign-off's parasitics of its corner and the constraints of its mode without the input driving cell, which the level above supplies. The top's sign-off reads the partitions' views of the same kind. The ``func`` views hold ``scan_en`` low, so they have no checks on ``scan_en`` and, at the top, no arcs to ``scan_out``. The ``shift`` views are written from the shift constraints with ``scan_en`` left free (``constraints/<level>/shift_view.sdc``, and ``eco/constraints/<level>/b_stepping_shift_view.sdc`` for B), where ``scan_en`` takes the budget of ``scan_in`` (2000 ps at the top, 2500 ps at a partition). The view then carries the setup and hold of ``scan_en`` at the flip-flops' SE pins and the clock gates' test enable, as well as the checks on ``scan_in`` and the clock-to-output arcs of ``scan_out``. At the top, ``scan_out`` also has an arc from ``scan_en`` through its AND. The chip times scan shift and the switch between shift and capture with the ``shift`` views, and everything else with the ``func`` views. In the partitions' ``func`` views every signal input presents at most 3.6 fF and allows a transition of at least 145 ps (95 ps in B and C) at every corner, which ``make check-port-loads`` checks in every stepping.

.. list-table:: Liberty views of each level and configuration
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - slow (SS, 0.63 V, 100 C)
     - typical (TT, 0.7 V, 25 C)
     - fast (FF, 0.77 V, 0 C)
   * - ``func``
     - ``<level>_func_slow.lib``
     - ``<level>_func_typical.lib``
     - ``<level>_func_fast.lib``
   * - ``shift``
     - ``<level>_shift_slow.lib``
     - ``<level>_shift_typical.lib``
     - ``<level>_shift_fast.lib``

``scan_en`` has the budget of ``scan_in`` in both modes: 0 ps at the earliest from the mean clock arrival at the engine's registers, and 2000 ps at the latest in shift (500 ps in ``func``). Sign-off's modes hold ``scan_en`` constant, so the project's own check times its setup and hold at the flip-flops' SE pins and the clock gates' test enables with the constraints of the ``shift`` views. It passed in all three steppings in runs 031 and 032, which did not record its worst slacks.

The B configurations differ from A in their constraints and in the cells of the ECO. The B constraints (``eco/constraints/<level>/``) add 10 ps of hold uncertainty, against 5 ps in A, and a signal transition limit of 100 ps, against 150 ps. The ECO times each level on the parasitics of its A sign-off run and repairs hold to 3 ps past the B uncertainty. It added 165, 125 and 26 cells to the lane, the reduce and the top, and resized or swapped to another Vt none (:doc:`specification`, B-stepping ECO). The B sign-off's worst hold slack at FF is +2.8, +3.1 and +4.0 ps (lane, reduce, top, run 032).

The C stepping changes ``spmv_reduce`` alone, in metal and vias on the B stepping's layout, and its status beat carries ``row_sums`` in bits [73:64] (:doc:`interface`, Result stream). Its base layers are those of B: the same cells in the same places, fill included, and the same ports, pins and outline, which sign-off's ``frozen`` check holds against the B layout. The masks that differ from B are M1 to M6 and V1 to V5, since the change takes spare cells from up to 120 um apart. Every mask from V6 up is B's. The lanes and the top's own layout are those of B, so ``spmv_top_c`` differs from ``spmv_top_b`` only in the reduce that it holds and in the views of that reduce. The C configurations keep the B stepping's bars (10 ps of hold uncertainty and 100 ps of signal transition), under which their sign-off reads +3.1 ps (reduce) and +4.0 ps (top) of hold at FF (run 032), and their views come from the whole C sign-off runs of ``spmv_reduce_c`` and ``spmv_top_c`` (``build/handoff/spmv_reduce_c`` and ``spmv_top_c``).

The two SRAM macros of the PDK, ``fakeram_256x64`` and ``fakeregfile_128x64``, are abstract models. They have a LEF and a typical Liberty view only, and the GDS holds no layout for them. Timing inside the engine through an SRAM at the slow and fast corners, the hold closure at their inputs, and all power and IR-drop figures rest on that typical view and are estimates. The port arcs of the engine's own Liberty views do not pass through an SRAM.
