Specification
=============

Sapphire-SPMV computes y = A x in IEEE 754 binary64 for a sparse matrix A stored in the two-level blocked format of the BVCSR SpMV paper (sections "BVCSR storage format" and "Implementation on FPGA"), with 512 x 512 blocks. One engine serves one HBM pseudo-channel pair, and the accelerator carries 32 engines. The engine takes matrix values and vector slices on a 256-bit stream and run descriptors on a 128-bit stream, and returns each finished 512-row result block on a 256-bit stream. At peak it takes one value beat, four stored elements, in each cycle of the 800 MHz clock, which is 3.2 x 10^9 elements or 25.6 GB/s of values.

Everything that is seen at the ports of the engine and of its partitions, including the descriptor layout, the arithmetic and the order of the additions, is defined in :doc:`interface`. This manual describes how the engine is built and the budgets that its levels are closed against.

The engine is built in the ASAP7 PDK as three levels. ``spmv_lane`` is hardened once and placed four times (``u_lane0`` to ``u_lane3``), ``spmv_reduce`` is hardened and placed once (``u_reduce``), and ``spmv_top`` holds them together with the ingress, the run expander and the port buffers. There is one clock, ``clk``, and one reset, ``rst_n``. The sign-off modes are ``func`` (``clk`` at 1.25 ns) and ``shift`` (``clk`` at 10 ns, ``scan_en`` high). Setup is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and hold at the slow and the fast (FF) corners.

Every level has been taken to GDS with the flow of commit ``d2d810b``, and the whole sign-off was run on that commit (run 005 in ``runs/``). Each figure below names the run that measured it. Figures that no run measures are derived from the PDK's cell and macro data and are called derived. Figures that rest on the SRAM macros are estimates in any case, because both macros have only a typical Liberty view.

Targets
-------

The following targets apply at each level unless the table names one. The B stepping is the hold and transition ECO described in `B-stepping ECO`_.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Clock
     - ``clk`` at 800 MHz in ``func`` and 100 MHz in ``shift``, no other clock
   * - Setup uncertainty
     - 35 ps
   * - Hold uncertainty
     - 5 ps in the A stepping, 10 ps in the B stepping
   * - Maximum transition, signal nets
     - 150 ps in the A stepping, 100 ps in the B stepping
   * - Maximum transition, clock nets
     - 80 ps in both steppings
   * - Utilization
     - 70% in every partition (56% in release 1.0.1): the core is sized for 70% after placement, and the routed figure is held from 68% to 78%
   * - Channels between partitions
     - at most 10 um wide
   * - Routing layers
     - M2 to M6 in the partitions, M2 to M7 at the top, M8 and M9 for power
   * - Threshold voltage mix
     - SLVT on at most 28% of the cells of a level, LVT unrestricted
   * - Static IR drop
     - 3% per rail in all, split as 2.2% for the top and 0.8% for each partition, with each SRAM taken as 3 mW
   * - Hold buffers
     - under 8% of the standard-cell area of a level after the ECO
   * - ECO changes
     - at most 4% of the instances of a level added, resized or swapped in threshold voltage

Data flow
---------

A group is up to four consecutive elements of one run, one element for each lane. The top decodes descriptors ahead of the run expander and tells the value realigner what each coming value beat holds. The realigner keeps a window of two value beats and an element offset. For each group of a decoded run it takes the four elements at the offset, pushes one element (or an empty slot for a masked lane) into the element FIFO of each lane, and moves the offset on by the number of elements in the group. Because a block's values and each vector slice start on a new beat, the realigner drops the rest of the current beat at those points.

The run expander issues at most one group a cycle. A read slot carries the group's first column c, the lane mask and a tag with the row, the row-end flag and the slice select. Lane i pops its element and multiplies it by x[c + i], read from its own copy of the slice. The reduce adds the four products into a group sum, accumulates the group sums of each row, and adds each closed row sum into the result block. A run of n elements therefore takes ceil(n/4) cycles, and one group is issued a cycle while elements and descriptors keep up.

The lanes form two chains, ``u_lane0`` to ``u_lane1`` in the north row and ``u_lane2`` to ``u_lane3`` in the south row. The top keeps one copy of its issue register beside the first lane of each chain. The first lane registers the command bus and passes it to the second lane one cycle later. It also passes its product to the second lane, which registers it once more (``prod_fwd_*``) to align it with its own product, and both reach the reduce in the same cycle. The last lane of each chain leaves its copy outputs open, and the first lane of each chain has its product inputs tied off at the top. The flip-flops behind those ports do no work in that position (2 x 284 command bits and 2 x 67 product bits, about 700 in all), which is the price of hardening one lane for all four positions.

Pipeline
~~~~~~~~

Every FP64 adder takes three cycles. The accumulator sends group j of a row to partial sum j mod 3, and a partial sum is therefore reused no sooner than three groups later. A partial sum is reusable three cycles after its group enters, which meets one group a cycle, and it waits in its register when the next group of the same partial sum comes later. This loop is fixed at three cycles and is never deepened, because the merge is built around three interleaved partial sums.

.. list-table:: Stages
   :header-rows: 1
   :widths: 55 15 15

   * - Stage
     - Level
     - Cycles
   * - Ingress skid buffers, descriptor decoder, descriptor queue, value realigner
     - top
     - 3
   * - Run expander and issue register
     - top
     - 1
   * - Lane input register, element FIFO pop, SRAM address
     - lane
     - 2
   * - SRAM read, bank select register
     - lane
     - 2
   * - FP64 multiplier
     - lane
     - 5
   * - Product register
     - lane
     - 1
   * - Chain hop (second lane of a chain, and ``prod_fwd_*`` of the first)
     - lane
     - 1
   * - Adder tree, two levels of FP64 adders
     - reduce
     - 6
   * - Row accumulator, three interleaved partial sums
     - reduce
     - 3 a loop
   * - Row merge, two FP64 adds
     - reduce
     - 7
   * - Result update (read, FP64 add, write)
     - reduce
     - 5

The lane stages add up to the fixed latency of 10 cycles from a read slot to its product (``PRODUCT_STAGE`` in ``spmv_lane``). Nothing from the lane input register to the result write stalls.

The table below follows a single-group row through an empty pipeline. It is derived from the stage counts above, and the testbench does not measure it separately. Cycle 0 is the cycle in which its RUN descriptor and its value beat are accepted. A row of g groups from one RUN closes g - 1 cycles later.

.. list-table:: Latency of one row (derived)
   :header-rows: 1
   :widths: 65 15

   * - Point
     - Cycle
   * - Descriptor and value beat accepted
     - 0
   * - Read slot on ``cmd_in_*`` of ``u_lane0`` and ``u_lane2``
     - 4
   * - Read slot on ``cmd_in_*`` of ``u_lane1`` and ``u_lane3``
     - 5
   * - Products on ``prod_out_*`` of ``u_lane0`` and ``u_lane2``
     - 14
   * - All four products on ``prod_in_*`` of ``u_reduce``
     - 15
   * - Group sum
     - 21
   * - Partial sum
     - 24
   * - Row sum
     - 31
   * - Result row written
     - 36

A FLUSH slot follows the groups through the same stages. When it is issued in cycle f, the last row of the row-block is written by cycle f + 32, and the drain starts then. The drain's read takes three cycles. The first result beat is offered in about cycle f + 35 and the status beat ceil(rows/4) cycles after it. For a full row-block of 512 rows the engine issues no group for about 165 cycles, from the FLUSH slot until the cycle after ``drain_done``. These drain figures are derived as well.

Flow control
------------

The top makes all flow-control decisions on the input side, so no ready signal crosses a partition boundary there. The top counts the occupancy of the element FIFOs itself, because it issues both the pushes and the pops, and it never pushes into a full FIFO. From the lane input register to the result write the pipeline has a fixed latency, and the lanes and the reduce do not hold their input.

The element FIFO (parameter ``ELEMENT_FIFO_DEPTH``) lets the value stream run ahead of the issue of groups, which waits for descriptors and, during a drain, for ``drain_done``. Peak rate does not depend on its depth, because the top's count has no round trip. A vector beat waits at the realigner until the run expander reaches its load marker, and is then issued as a write slot in the command stream. Because a write slot passes the same lane stages as a read slot, each SRAM sees at most one access a cycle, in issue order.

The holds are listed below. Each is released by the condition in the last column and by nothing else.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Condition
     - Decided by
     - Held
     - Released when
   * - Element FIFO of the lanes full (top's count)
     - top
     - New groups at the realigner, then ``s_val_tready``
     - A read slot pops an entry
   * - Descriptor queue full
     - top
     - ``s_desc_tready``
     - The expander takes a descriptor
   * - Two ROWBLOCKs taken and not yet issued
     - top
     - A further ROWBLOCK at the decoder, then ``s_desc_tready``
     - The older ROWBLOCK issues
   * - Elements of the next group not yet pushed
     - top
     - Issue of that group
     - The push has been made one cycle earlier
   * - Vector beat at the realigner before its load marker
     - top
     - The beat, and the value stream behind it
     - The expander reaches the marker
   * - FLUSH issued and ``drain_done`` not yet seen
     - top
     - Read slots, FLUSH and ROWBLOCK
     - ``drain_done`` (BLOCK and VLOAD proceed meanwhile)
   * - Close of a row one or two cycles after the previous close of the same row
     - top
     - That read slot, for up to two cycles
     - Three cycles have passed since the previous close
   * - ``m_res_tready`` low during a drain
     - reduce
     - The output register and the drain's reads
     - ``m_res_tready`` high

A row may stay open across a BLOCK descriptor, because a block row can span several blocks, and the accumulator carries it with no bubble. The result update forwards its adder's output to a second close of the same row three or more cycles later. A stream whose rows rise within each block closes a row twice only across a block boundary, which is why the throughput figure is measured within blocks.

``m_res_tready`` is the one ready signal that crosses a partition boundary. It passes the top's port buffer in the east strip and enters ``u_reduce`` without a register, where it enables the output register and pops the output buffer. The drain requests a read only while the output buffer has room for all beats requested and not yet sent. That count leaves out the pop of the current cycle, so ``m_res_tready`` never reaches the read request. With a read of three cycles, four entries cover the reads in flight and the one cycle that the count lags, and a drain runs at one beat a cycle.

The descriptor decoder keeps the two input streams in step whatever a descriptor holds. A malformed RUN becomes a discard slot that consumes its elements from the value stream, an unknown kind consumes nothing, and a row change without row end issues an empty close slot for the open row. The decoder collects the error flags of a row-block and hands them to the reduce with the FLUSH on ``flush_errors``, together with ``flush_base`` and ``flush_count``, which stay stable until ``drain_done``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 14 14 30

   * - Level
     - Macro
     - Count
     - Words x bits
     - Ports
     - Banking and address
   * - ``spmv_lane``
     - ``fakeram_256x64``
     - 4 a lane
     - 256 x 64
     - one read or write
     - column c in bank c mod 4, address {slice, c[8:2]}
   * - ``spmv_reduce``
     - ``fakeregfile_128x64``
     - 4
     - 128 x 64
     - one read, one write
     - row r in bank r mod 4, address r[8:2]

Each lane holds two 512-entry vector slices in its four SRAMs. A read slot uses one bank in each lane, the bank of column c + i in lane i. A write slot for vector beat j writes x[4j + k] into bank k at {slice, j} in all four banks of all four lanes at once. One load beat thus writes all 16 lane SRAMs, and a 512-entry slice loads in 128 cycles. The two slices let a block reuse a resident slice without a reload. They cannot hide a load, because values and vectors come on one stream. The SRAM wrapper asserts that no cycle requests both a read and a write. The macro's output after a write is unknown and is never used.

The reduce holds the 512-row result block in its four two-port SRAMs, with the write mask tied to all ones. A closed row is read, added to its row sum and written back within the five cycles of the result update. A 512-bit register records which rows have been written since the last drain. An unwritten row reads as +0 in the update and in the drain, so no clearing pass is needed after a reset or a drain. The update does not rely on the macro's behaviour when one address is read and written in the same cycle, because a second close of a row is either held or served by the forward path. A drain reads row 4b + k from bank k at address b in all four banks at once, which is one 256-bit result beat a cycle, and ends with the status beat. The drain and the update do not read in the same cycle, since no read slot is issued during a drain.

Both macros have only a typical Liberty view. The view gives 218 ps from clock to read data and 50 ps of setup and hold on all inputs, the same at all corners. The partitions' constraints therefore derate the macros' delays by 10% instead of 5%, and make their setup and hold times 10% longer (55 ps), at both corners and in both steppings. The flat timing of the top does the same. Timing and power that rest on these figures are estimates.

Each macro, clock gate and synchronizer stands behind a wrapper module.

Partitions and floorplan
------------------------

Region sizes
~~~~~~~~~~~~

A partition's core is sized so that its standard cells and macros fill 70% of it after placement. Release 1.1 took this figure for both partitions (release 1.0.1 used 56%; its outlines are listed in `RTL freeze`_). The floorplan script takes the synthesized cell area with the scan flip-flops in place, adds what placement adds for the port and repair buffers, adds the macros and the taps, and divides by 0.70 and by the core height. Both partitions were first sized with 10% (run 018), and a partition keeps that figure unless its placement then fills its core outside the floorplan check's band of 68% to 76%. The reduce filled 67.5% with 10%, so it is sized with the 7% that its placement adds (run 019). The lane's placement adds 14%, but with 10% it fills 70.7%, inside the band, so the lane keeps 10%. Sized with 14%, its core would be 94.176 um wide and its die 8,115 um2 instead of 8,006 um2. Sizes are rounded to 2.16 um in y (eight rows and 45 M4 tracks) and to 0.432 um in x. Each die is its core plus 1.08 um on each side.

The lane's shape is chosen for the outline of the top. The top is about 2.2 lane heights tall and 2.9 lane widths wide, so a lane of about 1.15:1 makes it 1.5:1. At 70% the lane's core is about 7,600 um2. Two stacked ``fakeram_256x64`` (16.72 x 42.0 um each) need a core at least 84.6 um tall, and lanes that tall give the top about 1.44:1 at best, so the four SRAMs stand in one row along the lane's north edge (`Partition floorplans`_). The lane's height is then set by its edge pins. All 780 pins of its west and east edges stand below the SRAM row, since a pin beside an SRAM is reached from the logic only over the SRAM, and such pins cost the top's boundary paths 130 ps in run 018 (attempt 1). The floorplan check fails a lane whose west or east pin reaches above the lower edge of the SRAM row (item ``pins/below_sram_row``). They alternate between M4 at every third track (0.144 um) and M6 at every third track (0.192 um) clear of the lane's M6 straps, and 82.08 um is the least core height whose 39.1 um below the SRAM row holds 429 of them. With 2,229.6 um2 of synthesized cells and 2,809.0 um2 of macros, the lane's core width is (2,229.6 x 1.10 + 2,809.0) / 0.70 / 82.08 = 91.6 um before taps and 92.88 um with them. The cells therefore set the width. The SRAM row sets only the least width, since four SRAMs and two channels of 9.72 um rows with their halos take 90.64 um (90.72 um on the 0.432 um grid).

The reduce stands beside both lane rows and the row channel between them, so its die is 2 x 84.24 + 6.576 = 175.056 um tall and its core 172.896 um. The row channel is 6.576 um, a whole number of 0.192 um steps with the lane's height, so that both lane rows stand on the 0.192 um grid that puts the lanes' M4 and M6 pins on the top's tracks (run 018, attempt 5). With 3,662.7 um2 of cells and 1,123.6 um2 of macros the reduce's core width is (3,662.7 x 1.07 + 1,123.6) / 0.70 / 172.896 = 41.7 um before taps and 42.336 um with them (run 031). Release 1.1.1 synthesized 3,672.7 um2 with its outputs timed at 3 fF and had a core of 42.768 um.

The top's own cells (1,405.6 um2 after synthesis) need about 2,010 um2 of rows at 70%, which the south margin alone holds, so each strip takes the least width that its routing and pins allow. The east strip holds only the buffers of the result ports, since the reduce's own registers drive the result pins, and is 4.32 um wide. The west strip carries the command bus north and south to the input pins of both lane rows beside the 388 stream pins. At 10.8 um it overflowed in global routing and at 12.96 um the bus detoured to 173 ps of transition (run 019), so it keeps 14 um and the 1.08 um halo, 15.12 um. The top's core is 15.12 + 1.08 + 2 x 95.04 + 2 x 6.48 + 44.496 + 1.08 + 4.32 = 269.136 um wide. Its height of 185.76 um holds the south margin (8.712 um, to the 0.192 um grid), the reduce (175.056 um) and 1.992 um of rounding above it. The die is 271.296 x 187.92 um, 50,982 um2 and 1.444:1 (run 031), 19.1% under release 1.0.1's 63,028 um2, or about 0.39 mm2 less over the 32 engines. Release 1.1.1's die was 271.728 um wide, with the wider reduce.

The placement starts at 70.7% in the lane and 68.8% in the reduce (run 019). The clock tree, the hold buffers and the slew repair then raise the lane to 72.6% and the reduce to 71.2% after routing. The top's utilization of 83.6% counts the five partitions as macros. Its own rows, cells and taps over row area, are filled to 38.0% in the west strip, 8.4% in the east strip and 45.1% in the south margin after routing (run 020). The east strip holds its port buffers at 8.4%, and was not narrowed below 4.32 um.

The lane was first made square (98 x 97 um in run 002), which gave the top 1.33:1. At 56% it was then reshaped to 107.136 x 92.88 um (top 307.152 x 205.2 um, 1.497:1). Run 018 tried five floorplans at 70%, and release 1.1 takes the fifth with the strips of run 019.

Top floorplan
~~~~~~~~~~~~~

The lanes form two rows of two, with the reduce as a column on the east side. North is up in the sketch, which is not to scale. Coordinates are in um, from the floorplan of run 019.

::

   187.9 +--------------------------------------------------+
   184.8 +----+--+-----------+--+-----------+--+------+-----+
         |    |  |  u_lane0  |  |  u_lane1  |  |      |     |
         |    |  |   (R0)    |  |   (R0)    |  |      |     |
   100.6 |    |  +-----------+  +-----------+  |u_re- |     |
         |west|      row channel               |duce  |east |
    94.0 |    |  +-----------+  +-----------+  |      |     |
         |    |  |  u_lane2  |  |  u_lane3  |  |      |     |
         |    |  |   (R0)    |  |   (R0)    |  |      |     |
     9.8 +----+--+-----------+--+-----------+--+------+-----+
         |                  south margin                    |
     0.0 +--------------------------------------------------+
         0  16.2 17.3    112.3 118.8     213.8 220.3  265.2  271.7

All four lanes stand in R0 on a grid of 0.192 um, which puts their M4 pins (tracks at 0.012 + 0.048k um) and their M6 pins (0.016 + 0.064k um) on the top's tracks. A lane mirrored about the x axis cannot have both on track at any origin (run 018, attempt 4), so the south row is not mirrored, and its clock, reset and scan pins face the south margin while the north row's face the row channel. The top routes over a partition only on M7, which runs north and south. All other top-level wires run in a channel, in a strip or in the south margin.

Channels carry wires only. A hard placement blockage covers each of them, because cells there would stand far from the rest of the top's logic. The channels between the columns are 6.48 um wide and the row channel 6.576 um, against the limit of 10 um. The north lanes' clock, reset, scan and lane-number pins face the row channel, and the south lanes' the south margin. All top-level cells, clock buffers included, are placed in the west strip, the east strip or the south margin. Each row segment there gets a tap, which keeps all cells within 30 um of one.

No top-level signal runs unbuffered for more than about 160 um. At the PDK's resistance and capacitance for M6 (11.9 ohm and 0.176 fF an um) and M7 (12.5 ohm and 0.147 fF an um), 160 um is about 1.9 kohm and 25 fF, an Elmore delay of about 30 ps and a wire transition of about 70 ps, which meets the 100 ps of the B stepping. Signals between the west strip and the reduce (``flush_*``, ``drain_done``, and the reduce's reset and scan) therefore run along the south margin, where repeaters can stand, and enter the reduce on its south edge. The synchronized reset that gates ``m_res_tvalid`` reaches the east strip the same way.

Pin sides
~~~~~~~~~

The top's pins are listed with their edges in :doc:`interface`. East and west pins are on M4, south pins on M5. Partition pins face the neighbour they connect to, at the same heights and on the same layer, and each boundary wire crosses its channel straight.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - Level
     - Edge (R0)
     - Layer
     - Ports
   * - ``spmv_lane``
     - west, below the SRAM row
     - M4, M6
     - ``cmd_in_*``, ``prod_in_*``
   * - ``spmv_lane``
     - east, below the SRAM row
     - M4, M6
     - ``cmd_out_*`` and ``prod_fwd_*`` at the heights of their inputs, ``prod_out_*``
   * - ``spmv_lane``
     - south, middle
     - M3
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``lane_id``
   * - ``spmv_reduce``
     - west
     - M4, M6
     - ``prod_in_*`` at the heights and on the layers of ``u_lane1`` and ``u_lane3`` products, ``clk`` at the height of the row channel
   * - ``spmv_reduce``
     - south
     - M3
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``flush_*``, ``drain_done``
   * - ``spmv_reduce``
     - east
     - M4
     - ``m_res_*``, above and below the SRAM stack

A lane has 351 signal pins on its west edge and 429 on its east edge. Below the SRAM row they take 429 slots, each an M4 track (every third, 0.144 um apart) or an M6 track (every third, 0.192 um apart, none within 0.3 um below or 0.588 um above an M6 strap), in the middle of the 39.1 um there. An input and its registered copy share a slot, and so its height and layer.

Partition floorplans
~~~~~~~~~~~~~~~~~~~~

In the lane, the four SRAMs stand in one row along the north edge. The outer two stand flush with the core's west and east edges and the inner two back to back in the middle, so that each pair faces a channel of rows 9.72 um wide with its pins (west to east: pins east, channel, pins west, back to back, pins east, channel, pins west). Those channels hold the SRAM interface registers, and their rows get taps (run 018, attempt 3). The logic takes the full width below the SRAM row, where the placer arranges it, except for the port cells.

In the reduce, the four SRAMs stand in one stack in the middle of the east side, with their pins facing west. The adder tree adds the north pair of products (``u_lane1``) and the south pair (``u_lane3``) near their pins and makes the final add in the middle. The accumulator, the merge and the result update stand west of the SRAM pins, and the drain and output buffer at the east edge above and below the stack.

Hold buffers are needed at the SRAM inputs and at the partition input pins. In the lane, a band of 3 um on each side of each SRAM channel and one along the input pins below the SRAM row are kept at a placement density of at most 35%, for the hold buffers of the A stepping and for the B-stepping ECO. The reduce keeps the same band west of its SRAM stack and along its west and south pins.

``make hold-near-pins`` counts the hold buffers of each partition whose centre lies within 10 um of an SRAM signal pin or of an input pin of the routed layout (``STEPPING=b`` for the B databases). The layouts of release 1.1 (run 021) and of release 1.1.1 (run 023) give the following counts. With the port registers at their pins (`Port cells`_) the input paths are short, and fewer of them need hold buffers.

.. list-table:: Hold buffers within 10 um of a pin, release 1.1 and release 1.1.1
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Pins near the buffer
     - ``spmv_lane``
     - ``spmv_reduce``
     - ``spmv_lane_b``
     - ``spmv_reduce_b``
   * - SRAM pin only
     - 751, 687
     - 522, 436
     - 793, 716
     - 616, 451
   * - Input pin only
     - 78, 26
     - 364, 114
     - 88, 29
     - 386, 117
   * - Both
     - 0, 0
     - 27, 19
     - 0, 0
     - 29, 20
   * - Neither
     - 575, 404
     - 427, 409
     - 651, 411
     - 597, 418
   * - All hold buffers
     - 1,404, 1,117
     - 1,340, 978
     - 1,532, 1,156
     - 1,628, 1,006

Port cells
~~~~~~~~~~

In both partitions the port cells stand in a strip along the pin edges before the rest is placed (``flow/port_cells.tcl``). The port cells of a port are the buffer on its net and the registers whose data pin that buffer drives or whose output drives it. A register between an input and an output, such as a command bit that a lane registers and passes on, belongs to the input. ``clk`` and ``scan_en`` have no port cells. The step finds them by query, places every buffer first and then every register at the free row position nearest its pin by wire length, keeps a density of 70% in the strip, and leaves the input bands for hold buffers free. The cells are fixed through global placement and then released, so that the legalizer and later repairs may shift them. Once placement's repair has built the tree of ``scan_en``, a buffer is put at its pin and the pin's net is kept from later repairs. Hold buffers that the repairs put on that net each add their wire to the pin's load, which reached 8.95 fF in the lane in run 025 before this buffer.

A port cell must stand within 16 um of its pin, measured from the pin to the cell's centre in x plus y. The lane's west edge sets this figure, because it carries 351 inputs with 697 cells (156.8 um2) over about 38 um of pins. At 70% that strip is 156.8 / 0.7 / 38 = 5.9 um deep, and it starts beyond the margin, the clearance and the input band (1.08 + 0.324 + 3.0 um), so its far side lies 10.3 um from the pins. A cell whose rows are full moves along the edge, which where the pins are densest adds about half of that depth, and the limit is 1.5 x 10.3 um, rounded up to 16 um. The buffers come first and stand within about 7.5 um. ``scripts/check_port_cells.py`` measures every listed cell after placement and after routing, and fails beyond the limit.

.. list-table:: Port cells after routing
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Partition
     - Port cells
     - Ports
     - Farthest cell (um)
     - Farthest buffer (um)
   * - ``spmv_lane``
     - 1,135
     - 787
     - 14.21
     - 7.30
   * - ``spmv_reduce``
     - 906
     - 586
     - 13.48
     - 7.43

Spare cells
~~~~~~~~~~~

Every level carries clusters of spare cells, so that a change of function found after the base layers are taped out can be made in the metal layers alone. Each cluster has its own tie cell, and every input of its spares is tied low through it. The outputs of the combinational spares are left open. The combinational spares, the tie cells and the tie nets are set dont_touch, so that no repair of the flow or of the B-stepping ECO buffers, resizes or removes them.

The spare flip-flops are scan flip-flops (``SDFHx2``, the scan step's flip-flop at twice the drive, since a used one's only output ``QN`` carries its chain as well as its new loads), clocked from the level's ungated root clock net (``clk``) with their data input tied low. They are stitched into the chains by location like every other flip-flop, so a flip-flop that a change uses keeps its place in the clock tree and in its chain. The clock tree builder does not accept a dont_touch sink, so the spare flip-flops are left free in the A flow, and the B ECO sets them dont_touch with every other spare. The PDK has no 2:1 multiplexer, so the mux spare is an ``AO22x2_ASAP7_75t_L``, which becomes one with a spare inverter on its select. It also serves as an OR2 or an AND2 with two pins on one net, and the x2 size drives the doubled load of such a net and five gates within the 100 ps of the B stepping (run 030).

.. list-table:: Kinds of spare cell
   :header-rows: 1
   :widths: 16 40 44

   * - Kind
     - Master
     - Serves
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - inversions, the select of a mux
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - a long or loaded new net
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - gating, carries
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - clears, flags
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - sums, compares, inversions under control
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - carries, clears with a condition
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - saturation, set with a condition
   * - ``mux2``
     - ``AO22x2_ASAP7_75t_L``
     - selects
   * - ``flop``
     - ``SDFHx2_ASAP7_75t_L``
     - new state, a retimed signal

A metal-only change finds the spares by name, so the names are fixed. A spare is ``spare_<kind>_<cluster>_<index>``, with the cluster numbered from 0 over the level and the index from 0 within the cluster. The tie cell of a cluster is ``spare_tie_<cluster>`` (a ``TIELOx1_ASAP7_75t_L``) and its net ``spare_tie_lo_<cluster>``. The scan output of a spare flip-flop drives ``spare_flop_<cluster>_<index>_scan_qn`` to the next flip-flop of its chain.

The scan stage places the clusters (``flow/spares.tcl``) after the global placement that orders the chains and before the chains are stitched. It lays a grid of tiles of ``SPARE_PITCH`` over the core. The free sites of the rows are those outside the macros with their halos, fixed cells and every placement blockage, partial ones included. A tile whose free sites hold 20 times the cluster's area gets one cluster at their mean position, so that a tile cut by a macro or by the edge of a strip has its cluster where its cells are. At the top the partitions and the channels are obstacles, and clusters stand in the west strip, the east strip and the south margin alone. Each spare takes the free run of sites nearest that position with one free site on either side. It stays FIRM through the place stage's global placement and is then released to PLACED for legalization, as the port cells are.

Spacing
^^^^^^^

A late change joins a spare to the logic around it, and the new wire must meet the B stepping's 100 ps of transition without a repair. The weakest spare driver is the ``NAND2x1``, whose rising output at SS with an input transition of 80 ps reaches 88.1 ps at 5.76 fF and 149.7 ps at 11.52 fF. On the PDK's signal wires (32.3 ohm and 0.173 fF an um, the layer mean that the flow's estimates use) with two loads of 0.96 fF, a wire of 28 um makes 6.76 fF, 98.8 ps at the driver and an Elmore delay of 3.9 ps, about 99 ps at the far end. A spare therefore drives no more than 28 um of new wire. Every standard cell must lie within 25 um of a spare of each kind, from cell centre to cell centre in x plus y, which leaves 3 um for the router's detours.

The farthest point of a square tile lies one pitch from its centre in x plus y. The lane uses 20 um, which leaves 5 um for the spread of a cluster's cells, and the reduce 16 um, for the density of spares that its C change needs. The top's rows lie in strips at most 15.12 um wide, so a tile of 24 um keeps its cells within 7.6 + 12 = 19.6 um of the cluster.

Counts
^^^^^^

The first change expected (the C stepping) is in the reduce, at the result drain and the output buffer, with one input from the row merge (`Spare cells and the metal ECO`_). Its gate list takes 10 flip-flops and about 80 gates: 10 XOR2, 10 AOI21, 10 OAI21, about 15 mux2 (as OR2), about 12 NOR2, about 10 inverters and a buffer for each long or loaded net (run 030 gives the counts of each kind). The spares within 25 um of the registers that it connects to must hold it with at least half of them left. The drain's registers and the entry registers of bits 64 to 73 stand in the south 40 um of the reduce, where the SRAM stack leaves the east column of tiles only its two ends. A reduce cluster therefore holds two flip-flops, buffers, inverters, NOR2, XOR2, AOI21 and OAI21, three mux2 and one NAND2, 18 cells and a tie cell, and a tile that holds at least 200 registers of the drain, the output buffer, the row merge or the result update gets a second cluster (``SPARE_FOCUS``), which three tiles do. The same clusters serve the row merge and the result update, the other logic most likely to change, in the north half. The ECO reports the spares of each kind within 25 um of the registers that it connects to, before and after the change.

The lane's most likely changes are in the element FIFO control (pointers, counts and the enables of the entries' clock gates) and at the multiplier's output (rounding and the exponent). Its cluster holds two flip-flops, two NAND2 and two inverters, and one of each other kind. The top's are in the descriptor decode and the issue, in the west strip. Its strips hold few cells and many clusters, so one of each kind a cluster is enough there.

The numbers of clusters follow from the grid and the floorplans. The counts below are the least that the floorplan check accepts.

.. list-table:: Spare cells of each level
   :header-rows: 1
   :widths: 16 14 10 8 8 8 8 8 8 8 8 8

   * - Level
     - Tiles with a cluster
     - Pitch (um)
     - inv
     - buf
     - nand2
     - nor2
     - xor2
     - aoi21
     - oai21
     - mux2
     - flop
   * - ``spmv_lane``
     - 19 of 25
     - 20
     - 38
     - 19
     - 38
     - 19
     - 19
     - 19
     - 19
     - 19
     - 38
   * - ``spmv_reduce``
     - 24 of 33, 3 with two
     - 16
     - 54
     - 54
     - 27
     - 54
     - 54
     - 54
     - 54
     - 81
     - 54
   * - ``spmv_top``
     - 26 of 96
     - 24
     - 26
     - 26
     - 26
     - 26
     - 26
     - 26
     - 26
     - 26
     - 26

With their tie cells the spares are 247 cells in the lane, 513 in the reduce and 260 at the top, 1.39%, 1.85% and 2.12% of the levels' placed cells (run 031). They are for late changes only. The flow's summaries (``spares`` and ``utilization_no_spares`` in ``<stage>_summary.txt``) give them apart, and `Size`_ counts them separately.

The floorplan check measures the spares of a placed or routed level (items ``spares/<kind>/count`` and ``spares/<kind>/distance``) against the counts above and the spacing of 25 um, and ``make check-floorplan-cases`` shows it failing on a lane whose spare flip-flops of every other cluster were taken and on one whose XOR2 spares were gathered in a corner. ``eco/count_changes.py`` fails a B ECO that changed the master of a spare, moved or removed one, or put one of its pins on another net (``make eco-cases``).

Power grid
~~~~~~~~~~

The partitions have rails on M1 and M2 and straps on M5 and M6, and their M6 straps are their supply pins. The straps of both layers have a pitch of 5.4 um, and the M6 straps start 0.513 um above the core's lower edge. Both figures are set once in the flow's settings, which the grid and the lane's pin plan read. M5 straps cross each SRAM to reach its supply rails on M4. The top carries power on M8 and M9 over the whole die, connects down through M7 to the partitions' M6 pins, and feeds the rails of its strips and margin the same way. The strap pitch is set by the IR-drop budget in `Power and IR drop`_.

Clocking, reset and test
------------------------

``clk`` enters on the south edge. Its root buffers stand in the south margin. Each partition clock pin gets a separate branch, which the top balances against that partition's insertion delay. Buffers ahead of each branch set the partition's mean register arrival against the mean of the top's own registers. The flow chooses them at SS and at FF together, for the least spread of the levels' means at the worse corner, with each partition's mean insertion delay at each corner written beside its Liberty views (``<view>_clock.txt``), because the views give only the shortest and longest clock path. The clock pins of the north lanes face the row channel, those of the south lanes the south margin where the root buffers stand, and the reduce's faces the row channel. A branch of about 160 um without a buffer is 1.9 kohm and 29 fF with two clock pins at minimum width, and about 75 ps of wire transition. These wires therefore use double width and double spacing, which halves the resistance for about 20% more capacitance and brings the transition to about 60 ps with the driver, under the 80 ps limit for clock nets. The top's own tree serves the west strip from the south margin.

Each partition builds its tree from its clock pin, and sign-off holds the registers on its port paths near its mean clock arrival. The trees that run 005 measured are listed below. Insertion delay is the mean arrival at the level's registers from its clock pin, skew is the spread of all arrivals, port skew is the largest offset of a port register from the mean, and slew is the worst clock transition at TT.

.. list-table:: Clock trees (run 005, sign-off)
   :header-rows: 1
   :widths: 20 14 14 14 12 14 12

   * - Level
     - Insertion SS (ps)
     - Insertion TT (ps)
     - Insertion FF (ps)
     - Skew (ps)
     - Port skew SS (ps)
     - Slew TT (ps)
   * - ``spmv_lane``
     - 170.9
     - 128.2
     - 104.6
     - 29.2
     - 13.6
     - 37.3
   * - ``spmv_reduce``
     - 202.5
     - 150.1
     - 121.0
     - 14.0
     - 6.5
     - 28.8

Sign-off allows 62.5 ps of port skew in ``func`` and 60 ps of clock slew. The lane carries 3,224 clock pins and the reduce 5,185.

``rst_n`` passes a two-stage synchronizer in the west strip at both edges, so that a reset takes effect and ends only at clock edges. Its two flip-flops have no reset and stay out of the scan chains. Its output is registered once more, in the top and inside each partition, and every other flip-flop uses that registered reset synchronously, because the ASAP7 scan flip-flops have no asynchronous reset. Both ``tready`` outputs and ``m_res_tvalid`` are gated by the top's copy of that register. Counted from the first rising edge that samples ``rst_n`` low, they are low after the third edge, and the logic behind them is cleared from the fourth edge on, so no transfer completes at an edge that resets the logic behind its port. The release follows the same count. The gating paths are ordinary paths of ``clk`` with the port budgets of `Timing budgets`_, so the handshakes change only after a clock edge, and a neighbour that is not reset sees no change of ``tvalid`` or ``tready`` inside its setup window.

Scan is full scan with SDFH flip-flops, inserted after the floorplan and stitched by location after global placement. There are twelve chains, two in each partition and two in the top's own logic, assigned to ports as :doc:`interface` states. Chains within a level are balanced in length. At the top, each ``scan_out`` port is driven through an AND with ``scan_en``, so the scan outputs read 0 outside shift and are known from the first reset on. The partitions' chain ends are plain, so that their timing views keep the arcs of the chains for the top's shift mode. The clock gates are ICG cells whose test enable is ``scan_en``, so all gates are open while shifting. They gate the element FIFO entries, the pipeline stages behind valid bits, the SRAM interface registers and the command and beat bus registers.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers of the level and do not depend on insertion delay.

.. _top-port-budgets:

Top ports
~~~~~~~~~

The top's port budgets are the requirements'. Inputs are taken as driven by a ``BUFx2_ASAP7_75t_L`` and outputs as loaded with 3 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Ports
     - Mode
     - Maximum (ps)
     - Minimum (ps)
     - Left inside the top
   * - ``s_val_*``, ``s_desc_*`` (inputs and ``tready``)
     - ``func``
     - 500
     - 0
     - 1,250 - 500 - 35 = 715 ps
   * - ``m_res_*`` (outputs and ``m_res_tready``)
     - ``func``
     - 560
     - 0
     - 1,250 - 560 - 35 = 655 ps, split with ``u_reduce``
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``shift``
     - 2,000
     - 0
     - 10,000 - 2,000 - 35 = 7,965 ps

In ``func`` the scan ports keep the stream budget, so that no path is left untimed. ``scan_en`` is held constant in both sign-off modes (0 in ``func``, 1 in ``shift``), and its budget serves the flow's repair, which frees it, and the ``shift`` views, in which it switches between shift and capture. Its setup and hold at the flip-flops' SE pins and the clock gates' test enables are checked by ``make check-scan-enable`` with the constraints of the ``shift`` views.

``rst_n`` reaches only the synchronizer's first stage. That path has a maximum delay of one period less the setup uncertainty, 1,215 ps, and no hold check, which keeps the input buffer and its wire short without giving the asynchronous input a clock relation. The reset register that gates the three handshake outputs is timed like any other register: 1,250 - 35 - 500 = 715 ps to ``s_val_tready`` and ``s_desc_tready``, and 1,250 - 35 - 560 = 655 ps to ``m_res_tvalid``. The longest of these paths runs from the west strip along the south margin to the east strip, about 300 um with repeaters.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is driven by a flip-flop and captured by a flip-flop, except the result stream of the reduce. Each side of a boundary therefore gets half the period.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - Input max (ps)
     - Input min (ps)
     - Output max (ps)
     - Output min (ps)
   * - Lane and reduce ports between levels, ``rst_n`` included
     - 625
     - 20
     - 625
     - -30
   * - ``m_res_tdata``, ``m_res_tvalid``, ``m_res_tlast`` of ``u_reduce``
     -
     -
     - 700
     - 0
   * - ``m_res_tready`` of ``u_reduce``
     - 700
     - 0
     -
     -
   * - ``scan_in``, ``scan_en``, ``scan_out`` in ``shift``
     - 2,500
     - 0
     - 2,500
     - 0

The maximum delays follow from the period. A 625 ps budget leaves 1,250 - 35 - 625 = 590 ps inside each partition. On a boundary both sides then use at most 590 + 590 = 1,180 ps of the 1,215 ps that flat timing allows, and the remaining 35 ps covers the wire across the 6.48 um channel and the offset between the two partitions' port registers.

The minimum delays follow from the earliest change at a partition output. The earliest clock-to-output of a port flip-flop and its buffer at FF is about 34 ps (derived). Less 5% derate (2 ps), 5 ps of variation on the launching tree and the 5 ps of hold uncertainty of the A stepping, that leaves 22 ps. An input may assume that its data changes no earlier than 20 ps after the mean clock arrival of its own level, which keeps 2 ps of that in hand. An output must keep 15 ps more than that, for the offset between the levels' mean arrivals that `Clock offset between levels`_ derives. Its minimum of -30 ps, with the launching partition's own hold uncertainty, makes its timing check prove 35 ps in A and 40 ps in B wherever its port registers stand in its tree. Hold at the capturing register is fixed inside the capturing partition, next to its pins, where the placement bands are kept. About 1,600 bits cross a partition boundary flop to flop (4 x 284 command bits, 2 x 67 lane products, 276 product bits into the reduce, 45 flush bits, ``drain_done`` and five resets), and flat timing across the hierarchy at FF checks all of them with the actual clock arrivals.

Every partition input is taken as driven by a ``BUFx2_ASAP7_75t_L`` (``set_driving_cell``), which stands for the port buffer of the level on the other side. That buffer drives the channel wire and the input's own load, which the partition's timing view gives as the pin's capacitance. The B-stepping ECO adds a buffer at an input pin whose transition from the assumed driver exceeds 50 ps, half of the B stepping's limit, so a pin must keep the driver under 50 ps together with the channel wire.

At SS, with the driver's input at the table's first transition (5 ps), a ``BUFx2_ASAP7_75t_L`` reaches a rising transition of 37.8 ps at 5.76 fF and 70.6 ps at 11.52 fF, so 50 ps at 7.9 fF. The channel wire is at most the 6.48 um channel and the 16 um from the driving buffer to its pin (`Port cells`_), 22.5 um at 0.189 fF an um on M4, which is 4.25 fF. That leaves 3.6 fF for the input pin.

A partition output is timed at the load that this allows on the other side, the channel wire and the input pin at their limits, 4.25 + 3.6 = 7.85 fF, taken as 7.9 fF (``set_load`` in the partitions' constraints and ``load_ff`` in their sign-off configurations). The 4.25 fF of wire also counts the 16 um from the port buffer to its own pin, which the driving partition's extraction already holds, so the figure bounds the load from above. The top's outputs keep the 3 fF of the requirements.

A pin's transition limit in the view is the stepping's limit less what its own net adds on the way to the port buffer. That net is at most 16 um, about 325 ohm, and with 3.6 fF it adds 2.2 RC = 2.6 ps. A pin must therefore allow at least the limit less 5 ps, 145 ps in A and 95 ps in B, and a view that asks for less has cells of the input that stand away from its pin.

.. list-table:: Limits at each partition input, every corner of the func views
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A stepping
     - B stepping
   * - Pin capacitance, at most
     - 3.6 fF
     - 3.6 fF
   * - Transition limit of the pin, at least
     - 145 ps
     - 95 ps

``make check-port-loads`` holds the func views of both partitions to these limits at every corner, in ``make checks`` and, on the B views, in ``make checks-b``. The table below gives the views of release 1.1 (run 021) and of release 1.1.1 (run 023), whose port cells stand at their pins. With the port cells there, the B ECO added no buffer at an input pin in either partition, where release 1.1 added 18 at the lane's inputs.

.. list-table:: Largest input load and least transition limit of the views at SS
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - View
     - Release 1.1, load
     - Release 1.1, limit
     - Release 1.1.1, load
     - Release 1.1.1, limit
   * - ``spmv_lane`` A
     - 8.61 fF
     - 138.0 ps
     - 2.06 fF
     - 149.2 ps
   * - ``spmv_lane`` B
     - 7.45 fF
     - 89.6 ps
     - 1.95 fF
     - 99.2 ps
   * - ``spmv_reduce`` A
     - 6.03 fF
     - 144.2 ps
     - 2.24 fF
     - 149.1 ps
   * - ``spmv_reduce`` B
     - 6.03 fF
     - 94.2 ps
     - 2.16 fF
     - 99.1 ps

In ``func`` the scan ports of a partition take the 500 ps that the top gives its scan pins. In ``shift`` they take the top's 2,000 ps and 500 ps more for the top's buffers on the way to the south pins.

The result stream of the reduce passes the top's port buffers with no flip-flop between. Its budget at the reduce is the top's 560 ps plus 140 ps for the buffers, the ``m_res_tvalid`` reset gate and the east strip.

.. list-table:: ``m_res_tready`` path, from the mean clock edge (ps)
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - Budget
   * - Sink's share (top input delay)
     - 560
   * - Top port buffer and east-strip wire to the ``u_reduce`` pin
     - 140
   * - ``u_reduce``: fanout to the output buffer pointers and the output register enable, setup
     - 515
   * - Setup uncertainty
     - 35
   * - Period
     - 1,250

Inside the reduce, ``m_res_tready`` reaches about 260 output-register enables and the buffer's read pointer. A fanout tree of four levels of about 30 ps, a multiplexer of about 40 ps and a setup of about 25 ps come to about 185 ps at SS (derived), against 515 ps. Because the drain's read request does not depend on ``m_res_tready``, this path ends at the output stage. In the reduce's sign-off (run 005) it is the worst setup path at TT (+243.5 ps) and at FF (+302.5 ps), and not the worst at SS, where the worst path has +78.7 ps.

Clock offset between levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum budgets hold a boundary path only while the receiving level's mean clock arrival stands no later than a bound after the launching level's. Let the launching level's mean be M_L, the receiving level's M_R, the stepping's hold uncertainty U (5 ps in A, 10 ps in B), and let an output's minimum be -(15 + D) ps. Each sign-off run applies U, and flat timing applies it once to the whole path.

- The launching partition's output check proves that its data changes no earlier than M_L + 15 + D + U.
- The receiving partition's input check proves hold at its registers for data that changes at M_R + 20, with U.
- A boundary path therefore keeps hold in flat timing while M_R - M_L <= 15 + D + U - 20 = D + U - 5.

With the output minimum of -15 ps of release 1.1 (D = 0) the budgets allowed no offset in A and 5 ps in B. The measured offsets were larger (10.3 ps at SS and 17.3 ps at FF in run 020), and boundary hold rested on the flat check and the partitions' unused output slack.

The offset cannot be balanced away at both corners. The top balances each partition against its own registers with buffers ahead of the partition's branch, and a buffer's delay scales between the corners like the trees' cells do. The reduce's path holds more wire delay than the top's own tree, so that its registers come about 9 ps later against the top's at FF than at SS, and a delay that aligns them at one corner leaves about 7 ps at the other. With the estimates of the wires at the clock tree stage about 5 ps off, a balanced tree lies about 12 ps apart at the worse corner.

The outputs therefore take D = 15 ps (-30 ps), which allows an offset of D + U - 5 = 15 ps in A and 20 ps in B. The flat timing check holds the spread of the levels' means (the latest less the earliest, the top's own registers included) within those figures at SS and at FF (``CLOCK_OFFSET_MAX_a`` and ``CLOCK_OFFSET_MAX_b`` in ``scripts/checks.mk``), so any tree that it passes keeps every boundary path within the budgets of its stepping. The spread bounds every pair of levels in both directions, and in the direction that costs setup the 20 ps lies within the 35 ps that the maximum budgets leave for the channel and the offset.

The limit is held where the budgets are judged, on the parasitics of each level's sign-off run. Up to release 1.1.1 the targets check held the spread on the layout tool's own extraction, which read the levels of run 023 4.8 ps apart at SS and 6.5 ps at FF, against 11.5 and 8.4 ps on sign-off's parasitics. A tree that passed there at 14.9 ps could have stood about 21 ps apart as sign-off times it, and the flat check failed only on a negative slack. The flat check now fails on the spread itself and gives it in its closing line, and two spoilt cases in ``make check-cases`` move the reduce's clock a little earlier (a ``BUFx4f`` and an SLVT ``BUFx3`` as its delay buffer), which read 16.7 ps at SS in A and 20.6 ps in B (run 028).

The cost falls on the launching partitions' output paths. In the layouts of release 1.1 (run 021) the worst output hold at FF was +25.2 ps (A) and +20.7 ps (B) at the lane (``prod_out_data``) and +56.5 ps and +51.5 ps at the reduce (``drain_done``) with -15 ps, and sign-off's ``slack`` on the same layouts with -30 ps reads +10.2, +5.7, +41.5 and +36.5 ps, so no output needs a hold cell in them. With the port registers at their pins (release 1.1.1) the flow repairs the outputs against -30 ps, and the lane's B ECO turned one output buffer into a delay cell (``output622``).

Flat timing of both steppings also lists the worst 20 boundary paths with the mean arrival of each level, and the 'at' column of its report estimates each slack at the stepping's largest offset. The flow chooses the delays on the placement's estimate of the wires. A correction from a global route's estimate was tried in the development build of release 1.1.1 and left the levels' means 18.8 ps apart at SS and 16.1 ps at FF in the targets check on the own extraction (run 023), so it was taken out. Run 023 gave these figures, and run 024's layouts, which are the same, read the same in both steppings (run 028):

.. list-table:: Levels' mean clock arrivals and boundary hold
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (run 020)
     - Release 1.1.1 (run 023)
     - Limit
   * - Spread of the levels' means at SS, flat on sign-off's parasitics (ps)
     - 10.3
     - 11.5, ``u_lane1`` earliest
     - 15 in A, 20 in B
   * - Spread of the levels' means at FF, flat on sign-off's parasitics (ps)
     - 17.3, reduce latest
     - 8.4
     - 15 in A, 20 in B
   * - Spread at SS and FF, targets check on the own extraction (ps), no longer checked
     - not checked at FF
     - 4.8 and 6.5
     - none
   * - Worst flop-to-flop boundary hold at FF, A and B (ps)
     - +16.4 and +11.4
     - +18.6 and +13.6
     - 0
   * - Top setup at SS and hold at FF, sign-off (ps)
     - +197.9 and +6.2
     - +208.6 and +6.5
     - 0

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

A level's timing views are written from its routed layout, in both modes and at the three corners, with the constraints of its mode less the input driving cell, which the level above supplies. Each view is written in a session that loads the Liberty of its own corner alone, because with several corners loaded every view gets the slow clock-to-output, and the fast view would hide hold misses at the top.

Two sets are written. The top's layout and its B ECO read views that exist before the partitions' sign-off runs, so that the top's layout need not wait for them: in A from the layout tool's own extraction (``build/<level>/views``), in B from the A sign-off run's parasitics with the ECO's nets (``build/<level>_b/views``). The top's sign-off runs of both steppings, the hand-off, ``make check-port-loads`` and the top's ``make check-scan-enable`` read the views written from the parasitics of the configuration's own whole sign-off run (``make signoff-views``, ``build/<configuration>/signoff_views``). ``make signoff`` writes the partitions' views between their sign-off runs and the top's, which come after them in any case.

The two sets differ by a few ps. On the layouts of run 024 the fast views' clock-to-output is the fast one, under half of the slow one, and the top's timing moved little (run 028):

.. list-table:: Views of run 024's A layouts, from the own extraction and from sign-off's parasitics (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Arc or figure
     - Own, SS
     - Sign-off, SS
     - Own, FF
     - Sign-off, FF
   * - Lane, ``clk`` latest register
     - 189.7
     - 188.1
     - 113.2
     - 112.9
   * - Lane, slowest clock-to-output (``cmd_out_data[18]``)
     - 429.6
     - 422.9
     - 233.6
     - 230.8
   * - Reduce, slowest clock-to-output (``m_res_tdata[89]``)
     - 413.6
     - 406.5
     - 225.6
     - 222.9
   * - Top, setup WNS (SS) and hold WNS (FF)
     - +208.6
     - +210.6
     - +6.5
     - +6.5
   * - Top, worst hold on a path from a partition output pin
     - +98.0
     - +96.2
     - +37.6
     - +35.8

The figures are taken at the smallest input transition and load of each table. Over all of the lane's clock-to-output arcs the sign-off views differ by -10.0 to +3.0 ps at SS and -4.7 to +4.3 ps at FF. The B views of the two sets differ by at most 2 ps, and the top's B timing is the same with both (setup +210.6 ps, hold +3.8 ps, run 028). Sign-off's ``corners`` check passed on the top with the new views in both steppings.

SRAM paths
~~~~~~~~~~

Every SRAM is clocked ahead of the registers that drive it. The clock tree stage gives each macro a buffer of its own beside its clock pin and feeds it from the net of the register tree, within 30 um of the pin, whose arrival comes nearest to ``CTS_MEMORY_LEAD`` (40 ps) ahead of the earliest register in the macro's input cone. The lead L is the difference of those two late arrivals at SS. The write paths run from the interface registers to the address, data and enable pins, and the read paths from the read data to the operand registers of the multiplier (lane) or to the result update and the output buffer (reduce).

.. list-table:: SRAM path figures (ps), routed layouts of run 015, macros with the 10% margin
   :header-rows: 1
   :widths: 56 22 22

   * - Figure
     - ``spmv_lane``
     - ``spmv_reduce``
   * - Clock to read data at SS, late (218 + 10%)
     - 240
     - 240
   * - Clock to read data at FF, early (218 - 10%)
     - 196
     - 196
   * - Setup and hold time of the macro (50 + 10%)
     - 55
     - 55
   * - Longest write path at SS, from the register's clock pin
     - 162
     - 365
   * - Shortest write path at FF without hold cells, from the register's clock pin
     - 42
     - 43
   * - Routed lead L at SS, four macros
     - 24 to 33
     - 7 to 28
   * - Effective lead for hold at FF on the worst hold path
     - 10
     - 1
   * - Worst read setup slack at SS
     - 843
     - 845
   * - Worst read hold slack at FF
     - 182
     - 164

The hold check at FF compares the early arrival at the launching register with the late arrival at the macro, and gives back only the shared part of the tree. The effective lead at FF is therefore about half of L, less 4 to 7 ps for the 5% derate on the two unshared branches.

A write must reach the macro pin its hold time, the hold uncertainty and the repair margin after the macro's clock edge. The margin is ``HOLD_MARGIN`` (7 ps) in the flow and ``ECO_HOLD_MARGIN`` (2 ps) in the B-stepping ECO, so the data must arrive 55 + 5 + 7 = 67 ps after the edge in the A stepping and 55 + 10 + 2 = 67 ps in the B stepping. With the shortest write path of 42 ps and the effective leads of the table, each address, data and enable pin needs 15 to 24 ps of added delay, which is one or two hold cells (a ``BUFx2`` gives about 15 ps at FF). Without a lead the effective lead is about -5 ps and each pin needs about 30 ps.

The write setup check at SS takes the lead from the period, so L <= 1,250 - 35 - 55 - 365 = 795 ps in the reduce and 998 ps in the lane. The read paths gain the lead at SS and lose about half of it at FF. Their slacks bound L from below at about -800 ps (read setup at SS) and from above at about 350 ps (read hold at FF).

Leads from about -800 to 350 ps therefore close all four checks. The tree reaches only 0 to about 100 ps, since the earliest net is the root buffer's output (48 to 57 ps at SS) and the macro's own buffer adds 33 to 41 ps, against registers that are clocked from 187 ps on. Within that reach the lead sets only the count of hold cells at the macro inputs. The 40 ps aim lies well inside the range and stays. The hold cells would go away at an effective lead of about 25 ps at FF, which needs L of about 60 ps. Raising the aim alone would not give that, because the routed leads already fall 7 to 33 ps short of 40 ps. The buffer can only tap tree nets within 30 um of the pin, and the placement estimate by which it picks the net runs ahead of the routed wires. These figures rest on the typical-only view and are estimates.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is divided between the levels, because their drops add. The top takes 2.2% from its M9 pins to the partitions' M6 pins, and each partition takes 0.8% from its M6 pins to its cells. Sign-off judges the drop at the power of the workload run at the typical corner (TT, 0.7 V), which makes the shares 15.4 mV and 5.6 mV, and takes each SRAM as 3 mW.

Run 005 measured the power of the workload run (``+test=workload``) at TT in ``func``, with that run's activity and the extracted parasitics of the routed layout. Glitch power is left out, because the activity comes from a simulation without cell delays. The SRAMs count with the power that their typical Liberty view gives, so every figure in the table is an estimate.

.. list-table:: Power and static IR drop (run 005, sign-off)
   :header-rows: 1
   :widths: 18 12 12 12 12 17 17

   * - Level
     - Total (mW)
     - SRAMs (mW)
     - Clock (mW)
     - Leakage (mW)
     - Drop on VDD
     - Drop on VSS
   * - ``spmv_lane``
     - 29.14
     - 21.16
     - 0.90
     - 0.54
     - 0.553% (3.87 mV)
     - 0.542% (3.80 mV)
   * - ``spmv_reduce``
     - 37.93
     - 29.75
     - 1.87
     - 0.55
     - 0.609% (4.26 mV)
     - 0.614% (4.30 mV)

The drop is static, with the partition's M6 pin shapes taken as ideal supplies, against the 0.8% share of each partition. The lane's worst point is a clock leaf buffer (``clkbuf_leaf_7_clk``) and the reduce's is the SRAM of bank 3. The typical view gives each lane SRAM about 5.3 mW in the workload run, more than the 3 mW that the drop limit assumes, and the drop still meets its share.

Release 1.1 draws the same power over smaller outlines (run 020): each lane 29.31 mW with a drop of 0.38%, the reduce 37.68 mW with 0.43% (0.82% before its register files had straps of their own, run 019), and the top's grid 2.09% on ``VDD`` and 2.03% on ``VSS`` for the engine's 160.3 mW, with the bumps at the engine's own alignment.

The chip places its 32 engines under one bump grid (16 um pads, 43.2 um a rail in x, rows 51 um apart), so the top's drop is judged at the worst alignment of that grid, not only at the engine's own. A shift of half a pitch in x leaves a lane between two columns of a rail, and a shift of half a pitch in y takes one of the four rows off the die. The top's configurations hold the worst of the four alignments of run 022, the shift in both x and y, written by ``scripts/bump_pattern.py``. A pad feeds every M9 strap of its rail under it, and most straps get their current through M8, so the M8 and M9 pitch sets the top's drop. The straps are 1.6 um wide and stand every 5.4 um a rail, with 1.1 um between the rails, so a pad meets two or three straps of its rail. That pitch is the M7 straps' pitch (20 cell rows of 0.27 um), and it divides the bump pitch in x (43.2 um = 8 x 5.4 um), so every bump column of a rail meets the straps in the same places. It is not the densest pitch that the kit allows. The technology LEF limits M8 and M9 to 2 um of width and asks 1 um between a strap of 1 um or more and a neighbour that runs beside it for 1.8 um or more, so two 1.6 um straps 1 um apart repeat every 5.2 um. The M8 and M9 tracks (0.08 um) do not bind, since the grid does not snap the straps to them and 5.4 um is not a whole number of tracks. The via arrays do not bind either: the M8 to M9 array (14 x 14 cuts at the 0.114 um cut pitch, 1.52 um) and the M7 to M8 array (7 x 21 cuts at 0.078 um) both lie inside the 1.6 um straps. The grid script at 5.2 um with 1 um between the rails builds its grid on the top's floorplan without a message, with 71 M8 and 103 M9 straps against 68 and 99 (run 027). Its drop was not measured, since that needs the top laid out again. Sign-off's deck does not judge the M8 and M9 spacing rules (stock blocks break them).

At 10.8 um the worst alignment read 2.44% on ``VSS``, with M9 alone at 5.4 um 1.88%, and with both layers at 5.4 um it reads 1.38% (1.26% at the engine's own alignment), within the top's 2.2%. In release 1.1.1 (run 023) each lane draws 29.45 mW with a drop of 0.33%, the reduce 37.71 mW with 0.43%, and the top 1.38% on ``VSS`` at the worst alignment for the engine's 161.0 mW, and ``make ir-alignments`` read 1.26%, 1.32% and 1.36% at the engine's own alignment and the shifts in x and in y. Shifts of a quarter pitch, 10.8 um in x and 12.75 um in y, read at most 1.28% (``VSS``, x) and 1.26% (``VDD``, y) on the layouts of run 024 (run 027), so the half-pitch shifts remain the worst of the six alignments run.

No alignment is the worst on both rails: the shift in x and y reads the most on ``VSS`` (1.38%) and the shift in y the most on ``VDD`` (1.36%, against 1.16% at the held alignment, run 024). The configurations hold the alignment whose rail takes the largest share of its limit, and the other rail then binds nothing. Both rails have the same limit L, and sign-off holds the held alignment's larger rail, D_max, within L. ``make ir-alignments`` fails when any rail of any other alignment reads more than D_max, so every rail at every alignment run stays within D_max and therefore within L. The other alignments' runs also judge both rails against L in sign-off's own ``ir`` check. What the whole run does not give is each rail's own worst figure, which ``scripts/ir_drops.py`` prints for each rail with its alignment.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 14 14 14 16

   * - Level
     - Copies
     - Estimate of the requirements
     - Synthesized
     - Placed after routing
     - Planned in the limits
     - Accepted by the size check
   * - ``spmv_lane``
     - 4
     - 22,000
     - 11,741
     - 17,312
     - 44,000
     - 66,000
   * - ``spmv_reduce``
     - 1
     - 20,000
     - 22,950
     - 27,334
     - 40,000
     - 60,000
   * - ``spmv_top`` (own cells)
     - 1
     - 10,000
     - 6,957
     - 12,295
     - 20,000
     - 30,000
   * - Engine
     -
     - 118,000
     - 76,871
     - 108,877
     - 236,000
     -

The synthesized counts are those of the sign-off size check in run 005, and the placed counts those of the routed layouts of run 004, without taps and fill. The placed count grows by the port buffers, the repair and hold buffers and the clock tree. The lane is mostly the FP64 multiplier and the element FIFO. The reduce holds seven FP64 adders: three in the tree, one in the accumulator, two in the merge and one in the result update. The top holds the skid buffers, the decoder, the realigner's two-beat window, the expander and two copies of the issue register. The size check of sign-off accepts a synthesized level of up to 1.5 times its planned count.

Every level also carries the spare cells of `Spare cells`_, which are for late changes and are counted apart from the logic: 247 in the lane, 513 in the reduce and 260 at the top, 1,761 in the engine (run 031). The flow's summaries give them on a line of their own, with the utilization with and without them.

The engine synthesizes to about 77,000 cells against the estimate of 118,000. Run 001 traced the gap to the lane's multiplier, which synthesizes to about 7,400 cells where the estimate took it as most of 22,000. No logic is added to reach a size.

``ELEMENT_FIFO_DEPTH`` is 24. The requirements plan 16 entries and accept 8 to 24 after trial synthesis. This specification takes the depth that brings the engine nearest its size estimate. An entry costs about 95 cells in each lane (run 001), so the whole range moves the engine by about 6,100 cells, and the deepest FIFO comes nearest. Peak rate does not depend on the depth.

RTL freeze
----------

The RTL is frozen as of commit ``d2d810b``, on which the whole sign-off of run 005 ran. From then on an RTL change needs a reason from a report, a review or a failing test, and the reason is given with the change. The B-stepping ECO leaves the RTL and the A scripts as they are. One such change followed: the reset synchronizer and the gating of the stream handshakes, for DR-11 of the second plan review (commit ``6e7bebe``), with the partitions' assertions started after the first reset (commit ``2505c95``), which left their netlists unchanged.

At freeze each level has the outline that the 56% utilization gave, as derived in `Region sizes`_. The dies are those of the final DEFs of run 004, and the partition figures are those of the sign-off placement check in run 005. The top's core is that of its floorplan in run 004.

.. list-table:: Outlines at freeze
   :header-rows: 1
   :widths: 18 20 20 14 14 14

   * - Level
     - Die, width x height (um)
     - Core, width x height (um)
     - Die area (um2)
     - Core area (um2)
     - Aspect ratio
   * - ``spmv_lane``
     - 107.136 x 92.880
     - 104.976 x 90.720
     - 9,950.8
     - 9,523.4
     - 1.15:1
   * - ``spmv_reduce``
     - 51.840 x 192.240
     - 49.680 x 190.080
     - 9,965.7
     - 9,443.2
     - 1:3.71
   * - ``spmv_top``
     - 307.152 x 205.200
     - 304.992 x 203.040
     - 63,027.6
     - 61,925.6
     - 1.497:1

Release 1.1 keeps the RTL and shrinks the outlines to the 70% of `Region sizes`_. Its dies are those of the floorplans of run 019. The locked limits still hold each die to at most the freeze's area.

.. list-table:: Outlines of release 1.1
   :header-rows: 1
   :widths: 18 20 20 14 14 14

   * - Level
     - Die, width x height (um)
     - Core, width x height (um)
     - Die area (um2)
     - Core area (um2)
     - Aspect ratio
   * - ``spmv_lane``
     - 95.040 x 84.240
     - 92.880 x 82.080
     - 8,006.2
     - 7,623.6
     - 1.13:1
   * - ``spmv_reduce``
     - 44.496 x 175.056
     - 42.336 x 172.896
     - 7,789.3
     - 7,315.7
     - 1:3.93
   * - ``spmv_top``
     - 271.296 x 187.920
     - 269.136 x 185.760
     - 50,981.9
     - 49,994.7
     - 1.444:1

B-stepping ECO
--------------

First-silicon correlation at the fast corner raises the hold uncertainty to 10 ps and lowers the signal transition limit to 100 ps for the B stepping. Both steppings are delivered and the function is unchanged. The ECO is a script for each level that runs on the frozen A database. It may add, resize or swap the threshold voltage of at most 4% of the instances of a level and may move other standard cells locally. The clock tree, the SRAM placement and the flip-flop placement are frozen. Setup must stay at zero negative slack at the slow corner, and the SLVT cap and the hold-buffer limit still apply. Each level's ECO comes with an equivalence proof against the frozen netlist and a count of cells added and resized.

At the planned size, and without margins in A, the B stepping would touch three groups in a lane: the SRAM inputs padded to just meet hold in A (4 x 74 = 296), the lane's flop-captured inputs (351) and the nets of the command copy bus across the lane, at about 137 ps (284). Of these 931, about 820 would need a change. That is 3.7% of 22,000 cells against the 880 (4%) allowed, with 60 instances left for everything else. The reduce (4 x 80 = 320 SRAM inputs and 322 flop-captured inputs, against 800) and the top (386 stream input bits against 400) have the same exposure.

.. list-table:: ECO limit
   :header-rows: 1
   :widths: 20 18 12 25 25

   * - Level
     - Instances (run 010)
     - 4%
     - Changes without margins in A (derived)
     - Changes in the trial ECO (run 010)
   * - ``spmv_lane``
     - 17,316
     - 692
     - about 820
     - 136 (0.79%)
   * - ``spmv_reduce``
     - 27,338
     - 1,093
     - up to 642
     - 0
   * - ``spmv_top``
     - 12,300
     - 492
     - up to 386
     - 0

The A stepping is therefore closed with margins on every path.

- Hold is repaired at every endpoint that misses the 5 ps uncertainty plus a margin of 7 ps (``HOLD_MARGIN``, 8 ps at the top), after the clock tree, at global route and on the extracted wires. The margin covers the 5 ps that the B stepping adds and the 2 ps (3 ps at the top's stream inputs) by which sign-off reads hold worse than the router.
- Signal transition is repaired with a margin of 40% under the 150 ps limit after the clock tree and at global route, and to 100 ps on every net on the extracted wires.
- The 3 um bands at 35% density along the SRAM pin edges and the input pins keep room for the ECO's cells next to the flip-flops and macros, which it cannot move.

The B ECO then covers the internal paths whose hold slack lies between 0 and 5 ps in A and the internal nets between 100 and 150 ps. The A flow times its layouts on the layout tool's own extraction, and sign-off reads hold up to 2 ps worse (3 ps at the top's stream inputs, run 012), which ``HOLD_MARGIN`` covers. Run 012 found most of the former gap of up to 7 ps at the top's stream inputs: the port budgets count from the register nearest the mean clock arrival, which the flow chose before any wire was known and sign-off chooses on extracted wires. The flow now reads its constraints again on each new set of wires, and the rest of the gap is about 1.4 ps on every path, from vias that the layout tool's extraction leaves out, and about 1 ps more at inputs. The B ECO no longer sees that gap, because it times each level on the parasitics of the level's A sign-off run, and its own margin covers only the nets that it routes again (`ECO hold margin`_).

After routing, hold buffers take 2.5% of the cell area of the lane, 1.5% of the reduce and 4.4% of the top, and after the B ECO 2.63%, 1.50% and 4.58%, against the limit of 8% (run 023; release 1.1: 3.2%, 2.0% and 4.5%, and 3.44%, 2.36% and 4.51%, run 020). The partitions' shares fell with their port registers at the pins, whose input paths are short. The top's share had reached 7.7% in run 012, when its chains were stitched in stripe order across gated branches of the tree and their shift paths took 1,002 hold cells. Each chain at the top now takes the flops of one clock gate in a row, and its shift paths take 17 hold cells. Most of the top's remaining hold cells (939 of 965 in run 020, not counted again since) sit behind the stream inputs, whose budgets count from the early clock arrival at the reference register while each capture register is judged at its late arrival, about 170 ps down a tree that the two do not share.

The delivered ECO is ``eco/b_stepping.tcl``, which ``make eco LEVEL=<level>`` runs on the level's routed A database, which it only reads, into ``build/<level>_b``. It times the A layout on the parasitics of the level's A sign-off run (``build/signoff/<level>/parasitics``), with ``SS.spef`` at the slow corner and ``FF.spef`` at the fast corner. Before it starts, ``eco/spef_nets.py layout`` checks that these files belong to the A layout: sign-off's ``report.json`` of the run that wrote them must list the A ``6_final.def`` with that file's SHA-256, and each SPEF must name the level as its design and hold exactly the nets that the DEF routes. Parasitics of another layout would let the ECO repair paths that are not there. Macros, flip-flops and the clock tree are set dont_touch and keep their places.

The port buffers (every buffer on the net of a signal pin of the level) are set dont_touch too and keep their masters, because the other level's constraints assume them, a ``BUFx2_ASAP7_75t_L`` at every partition input in particular. A port path that misses hold then gets its delay cell on the port buffer's input net. In release 1.1.1 the lane's ECO had turned the buffer of ``cmd_out_flush`` (``output622``, ``BUFx3_ASAP7_75t_SL``) into a ``HB1xp67_ASAP7_75t_L`` in all four lanes. With the buffer kept, the hold repair put a ``HB1xp67_ASAP7_75t_L`` ahead of it, and the lane's ECO added 40 cells and resized none (39 and 1 before, run 026). ``eco/count_changes.py`` fails a port buffer whose master changed. Each round repairs slew to 100 ps, puts a buffer at an input pin whose slew from the assumed driver is over 50 ps, and repairs hold against 10 ps of uncertainty with the margin derived in `ECO hold margin`_, only at the ends that miss it. The registers behind ``s_val_*`` and ``s_desc_*`` take 3 ps more uncertainty in the ECO, because it takes their port budgets from one reference register for both corners. New and resized cells alone are legalized, and the nets whose pins changed or moved are routed again.

After each round the layout tool extracts the layout, and its values replace sign-off's on the nets routed again and on no other net (``eco/spef_nets.py``). A second ``read_spef`` on a corner replaces the nets that its file names and keeps the rest, which ``make eco-spef-cases`` shows on a small case, with a spoilt case that fails. The ECO writes sign-off's three files with those nets replaced to ``build/<level>_b/parasitics``, and the level's B timing views for the top's ECO are written from them, one corner a session. The top's B sign-off reads the partitions' views from their own B sign-off runs (`Partition timing views`_).

In the merged files a coupling capacitance between a kept net and a replaced one becomes ground capacitance on the node of the net whose section lists it. This applies to sign-off's kept nets, whose couplings name nodes of the old route, and to the extraction's nets, whose couplings name nodes in the extraction's own numbering. Sign-off and the ECO both read a coupling as ground capacitance on that node, so each net keeps its total while no line names a node that the merged file lacks or numbers otherwise. On the lane of run 024 this grounded 316 couplings of sign-off's nets and 156 of the extraction's at FF. The merge fails when the two files differ in ``*T_UNIT``, ``*C_UNIT``, ``*R_UNIT`` or ``*L_UNIT``, and ``make eco-spef-cases`` holds both rules with a spoilt case each.

``signoff/<level>_b.toml`` includes the B stepping's bars (``signoff/b_stepping.limits.toml``: 10 ps of hold uncertainty and 100 ps of signal transition) ahead of the level's locked limits, so that sign-off binds them first, and holds the B constraints in ``eco/constraints``, the A final netlist as the reference of the equivalence check, and a ``[frozen]`` table that keeps ports, pins, pin order, outline, clock tree and logic. ``eco/count_changes.py`` counts the cells added, resized and swapped against 4% and checks that no flip-flop, clock gate or macro moved, and the hold-buffer and SLVT shares.

ECO hold margin
~~~~~~~~~~~~~~~

Sign-off extracts the B layout again as a whole, with the resistance of the vias, which the layout tool's extraction leaves out. Since the ECO now starts from sign-off's parasitics, its timing can differ from sign-off's only on the nets that it routed again and through their coupling to their neighbours. Up to release 1.1 the ECO timed the A layout on the layout tool's own extraction, and sign-off read B hold 1.8 to 3.0 ps worse than the ECO (runs 020 and 021). The margins of 3 ps (5 ps in the reduce) were set to cover that gap, and the lane's margin was held at 3 ps by the 4% change limit.

The gap is measured endpoint by endpoint, because two worst slacks need not lie at the same endpoint. At its end the ECO writes the hold slack at FF of every endpoint, in ``func`` and in ``shift`` with ``scan_en`` held at 1 (``build/<level>_b/reports/hold_endpoints_fast.txt``). ``make eco-gap`` joins that list with the hold slack of each endpoint in the tables of the level's whole B sign-off run at FF (``timing/func/FF/sta.tsv`` and ``timing/shift/FF/sta.tsv``, ``eco/hold_gap.py``). A gap is the ECO's slack less sign-off's, so a positive gap is hold that the ECO counted and sign-off does not give. The check fails when any endpoint's gap exceeds ``ECO_HOLD_MARGIN``, when the two lists do not hold the same endpoints, or on a line that it cannot read.

Run 026 measured the gap on the B layouts of the release run 024, with the ECO run again on run 024's A databases and parasitics, which gave the same ``6_final.def`` at every level, against the tables of run 024's B sign-off runs. The figures count endpoints, and ``func`` and ``shift`` gave the same largest gaps.

.. list-table:: Gap of the ECO's B hold at FF over sign-off's, run 024's layouts (run 026)
   :header-rows: 1
   :widths: 14 12 30 8 8 8 20

   * - Level
     - Endpoints
     - Largest gap
     - Over 0.5 ps
     - Over 1 ps
     - Over 2 ps
     - Largest gap at a port
   * - ``spmv_lane``
     - 7,216
     - 1.33 ps (``u_multiplier.digit_one_1[2]$_DFF_P_/SI``)
     - 90
     - 3
     - 0
     - -10.5 ps (``cmd_out_column[1]``)
   * - ``spmv_reduce``
     - 10,987
     - 1.12 ps (``u_adder_tree.u_add_group.infinity_sign_1$_DFF_P_/SI``)
     - 364
     - 4
     - 0
     - -14.9 ps (``m_res_tdata[229]``)
   * - ``spmv_top``
     - 7,487
     - 0.77 ps (``u_lane0/cmd_in_data[82]``)
     - 3
     - 0
     - 0
     - -8.2 ps (``scan_out[0]``)

The largest gap on run 024's layouts was 1.33 ps at the lane, which a margin of 2 ps covered. On the layouts of the record run 031, with the spare cells and the partitions' outputs at 7.9 fF, ``make eco-gap`` read the reduce's B layout 2.24 ps worse in sign-off than in the ECO at one endpoint, the write address ``waddr_in[0]`` of the register file ``u_result_block.g_bank[0].u_ram.u_regfile`` (shift at FF), and failed. The lane's largest gap was 1.60 ps and the top's 1.12 ps, with 1, 0 and 0 endpoints over 2 ps. ``ECO_HOLD_MARGIN`` is therefore 3 ps at every level, the largest gap of run 031 rounded up. The earlier derivation compared the worst slacks of the two timings (1.8, 3.0 and 1.9 ps on the layouts of run 021, 0.0, 0.5 and 0.0 ps in run 023) and cannot show that every endpoint keeps its margin. Sign-off reads every port better than the ECO, because the ECO times both corners in one session, in which the port budgets count from one reference register chosen for both corners, while sign-off takes each corner's own.

At the start of the ECO, before any change, the levels read +0.8, +0.4 and -4.8 ps at FF on sign-off's parasitics in run 023.

With this margin the ECO changed the following in the release run 032 (``build/<level>_b/reports/changes.txt``).

.. list-table:: B-stepping changes (margin 3 ps, run 032)
   :header-rows: 1
   :widths: 20 16 12 12 14 14 12

   * - Level
     - Instances in A
     - Added
     - Resized
     - Vt-swapped
     - Share (limit 4%)
     - Hold cells
   * - ``spmv_lane``
     - 17,825
     - 165
     - 0
     - 0
     - 0.93%
     - 3.17%
   * - ``spmv_reduce``
     - 27,679
     - 125
     - 0
     - 0
     - 0.45%
     - 1.65%
   * - ``spmv_top``
     - 12,269
     - 26
     - 0
     - 0
     - 0.21%
     - 4.09%

Release 1.1.1 (run 023, margin 2 ps) added 39, 28 and 70 cells and resized 1, 0 and 10. No cell was removed or replaced, no other cell moved, and no buffer was added at an input pin, since the port cells stand at their pins (`Port cells`_). Run 020 added 146, 288 and 0 cells and resized 1, 1 and 0 (0.83%, 1.06% and 0%), 18 of the lane's cells at its input pins.

In ``make signoff`` each level's ECO starts when its A sign-off run has passed, and its B run starts when the ECO has passed. After a failed A run the ECO is not run, its status is 1, and its log says that the A run failed. The top's ECO also waits for the partitions' ECOs, and the top's B run for the partitions' B runs. The top's B run therefore follows the top's A run, where it ran beside it before. With the step times of run 021 (A runs of 16.7, 18.8 and 30.4 minutes, B runs of 24.9, 19.4 and 31.7 minutes, one to two minutes for each ECO), the part of ``make signoff`` after the layouts grows from 62 minutes to about 84. Nearly all of the 22 minutes is the top's B run, which waits for the top's A run. Run 023 took 73 minutes in all, against 61 and 66 minutes for runs 020 and 021, with the top's drop at three more bump alignments beside the top's B run.

C stepping
----------

The C stepping changes the function of ``spmv_reduce`` in metal and via layers alone, on the B stepping's layout. The status beat then reports in bits [73:64] (``row_sums``) the number of row sums added into the result block that its drain sends. The field and its counting rules are given in the interface manual (Result stream). The lanes, the top and every other field stay as in the A and B steppings.

The count is one 10-bit register, ``row_sums`` in ``spmv_reduce``, beside the sticky flags. It is raised by ``sum_valid``, which is stage 6 of the row merge's valid pipeline (``u_row_merge.stage_valid[6]``). That register is high for exactly one cycle for every close that reaches the row merge, because the merge and the result update are fixed pipelines that neither stall nor merge closes. Each pulse is one row sum, which the result update adds to the row's stored value and writes into the result block four cycles later. A row closed twice gives two pulses, whether the result update takes the second sum forwarded from its adder or the top holds the second close for up to two cycles. The closes made by a row change, a ROWBLOCK or a FLUSH pass the same path as their empty group. The register is cleared by the reset and by ``clear``, the pulse of ``reduce_drain`` that writes the status beat into the output buffer and also clears the sticky flags and the result block. It holds at 1023 instead of wrapping.

An increment and ``clear`` never fall in one cycle. The drain leaves its WAIT state only when the row merge and the result update are empty, and ``clear`` comes two cycles after its STATUS state, while the top holds groups and flushes until ``drain_done``. The next close reaches the last stage of the row merge only after the drain has ended and a new group has passed the adder tree, the row accumulator and the six stages of the merge. The assertion ``row_sum_apart_from_clear`` in ``spmv_reduce`` checks this in every run of the bench. The count of a row-block is therefore complete when its status beat is written, and a sink that holds ``m_res_tready`` low during the status beat changes nothing.

A row-block without RUNs adds no row sum, so its status beat reads 0 after a FLUSH or a reset. So does the second of two FLUSH descriptors back to back, since the first one's ``clear`` emptied the count and no close came between. A ROWBLOCK clears neither the count nor the result block, so the closes before it, its own close of an open row among them, count toward the next status beat. A reset clears the count with the rest of the engine, and closes that were taken before the reset are never reported.

The C stepping's RTL, model and testbench are the frozen files with the patches of ``eco/c_stepping`` applied (``rtl.patch``, ``model.patch``, ``tb.patch``). ``make c-sources`` copies ``rtl``, ``model`` and ``tb`` to ``build/c_stepping`` and applies the patches with no fuzz. Any reject, fuzz or offset fails it, which ``make c-stepping-cases`` shows on a patch whose context was changed, and the copy is made again when a patch or a frozen source changes. ``designs/spmv_reduce_c.json`` and ``designs/spmv_top_c.json`` name the patched copies, and ``make c-bench`` runs the patched testbench on the patched RTL in ``signoff/spmv_reduce_c.toml``. The testbench's whole-beat compare checks ``row_sums`` in every status beat of every test. Its ``row_sums`` test adds the cases of the count: 1,023 and 1,100 closes in one row-block, rows closed twice one and two cycles apart, two FLUSH descriptors back to back, a row-block without RUNs, a row closed by its FLUSH, a reset inside a row-block after some of its rows have closed, and every status beat held for 40 cycles by the sink while the next row-block waits. Sign-off allows a bench twelve runs, so the C bench replaces the third random seed with that test. The faults ``c_row_sums_wrap``, ``c_row_sums_kept`` and ``c_row_sums_unreset`` (``tests/faults``) spoil the count, and each must fail the bench.

Spare cells and the metal ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The C layout of the reduce is an ECO on its routed B database (``eco/c_stepping.tcl``). No cell is added, moved or resized, and the fill stays as it is. The ECO takes the gates of the count from the spare cells, rewires their pins and routes the nets that it touched. The gates are listed by function in ``eco/c_stepping/spmv_reduce_gates.tcl``, which finds the B netlist's registers by their RTL names (``u_drain.data_status``, ``u_drain.data_valid``, ``reset_n_q``, ``u_row_merge.stage_valid[6]`` and the output buffer's entry registers ``g_entry[0..3].data[64..73]``).

The flip-flops of the count keep the count itself and give its complement on ``QN``, as the synthesized flip-flops do, so that equivalence matches them to the registers of the patched RTL's netlist. ``carry_n[k]``, the OR of ``count_n[0]`` to ``count_n[k-1]``, is low when every bit below k is one, and comes from a tree of OR2 (AO22 with both pins of a pair on one net). ``carry[k]`` = NOR2(``sum_n``, ``carry_n[k]``) is high when a row sum arrives (``sum_n``, the complement of ``u_row_merge.stage_valid[6]``, low) and every bit below k is one, and ``carry[0]`` is the inverse of ``sum_n``. XOR2(``count_n[k]``, ``carry[k]``) is the complement of count[k] XOR carry[k], and the next state of bit k is AOI21 of it with ``full_n`` and ``kill``: 0 when ``kill`` (the clear of the status beat or the reset) is high, 1 when ``full_n`` (the OR of all ten complements) is low at 1023, and count[k] XOR carry[k] otherwise. The status word's bits take OAI21(data_status_n, count_n[k], NOT data), which is the old data bit or, in the status beat, the count. The merge's valid stands about 120 um from the drain, so three spare buffers repeat it, one every quarter of the way. ``full_n``, ``kill`` and the status beat's flag each drive ten gates, so each comes from two gates or buffers of five loads.

A function is given the nearest free spare of its own kind within ``SPARE_REACH`` (25 um, `Spacing`_) of the pins that it connects, and only when there is none, the nearest of another kind that can serve it (a NAND2 with both inputs on one net as an inverter, an OAI21 with A2 on its tie as a NAND2, an AOI21 with A1 and A2 on one net as a NOR2). The gates of the count are placed near the middle of the drain's and the entry registers, and each status bit's gates near that bit's entry registers. Every net whose pins changed loses its wires, the incremental global route gives it guides, and the detailed router routes it on M2 to M6 with the other wires in place. Sign-off's ``frozen`` check holds the ports, pins, pin order, outline, placement, the base layers (the same cells in the same places, fill included) and the clock tree against the B layout, and the masks above M6. The change alters M1 to M6 and V1 to V5. M1 and V1 change wherever a new wire lands on a cell pin, and the repeated valid and the clear of the status beat cross the reduce on M4 to M6.

In the release run 032 the ECO took 23 s and used 96 spares (10 flip-flops, 10 XOR2, 10 AOI21, 10 OAI21, 15 mux2, 13 NOR2, 12 inverters, 14 buffers and 2 NAND2), none of the lanes' or the top's. It routed 120 nets again, whose wire grew from 449.6 um to 1,863.8 um, and its own timing read setup +75.0 ps at SS and hold +3.1 ps at FF with no slew over 100 ps, as the B ECO read the B layout (+75.0 ps and +3.1 ps). Within 25 um of the registers that it connects to it left 17 of 27 flip-flops, 16 of 26 XOR2, 17 of 27 AOI21, 16 of 26 OAI21, 25 of 40 mux2, 13 of 26 NOR2, 14 of 26 inverters, 13 of 26 buffers and 11 of 13 NAND2 (``spares_near.txt``).

The patched RTL is synthesized as the netlist that the C layout is proved equal to (``files.synth``, ``make c-synth``). Sign-off's parasitics of the B run, with the ECO's own extraction on the nets that it routed again, give the C views, from which the top's C configuration times the engine.

Throughput
----------

The engine issues one group in each cycle in which elements and descriptors are available. A stream of runs whose rows rise within each block therefore runs at ceil(n/4) cycles a run, with no bubble between runs or rows. Peak rate does not depend on ``ELEMENT_FIFO_DEPTH``.

The throughput figure ``run_throughput_pct`` is measured by the testbench's workload run (``+test=workload``) on long blocks, each of which repeats one pattern of runs over rising rows. Both input streams are offered continuously and ``m_res_tready`` is held high. In the middle of a block the descriptor queue is full, so it takes a descriptor exactly when the run expander finishes a run, and the cycles between two descriptor handshakes at ``s_desc`` are the issue cycles of the runs between them. The measured cycles are counted between the handshake of a descriptor and that of the descriptor a whole number m of patterns later, inside one block, clear of its first and last patterns. With n_i the lengths of the runs of one pattern,

  ideal cycles = m x sum over the pattern of ceil(n_i / 4)

  run_throughput_pct = 100 x ideal cycles / measured cycles

which is 100 with no bubble and less for each lost cycle. Sign-off requires at least 100. Row-block changes, the drain and a row closed twice across a block boundary fall outside the window, and the testbench checks their cycle counts in separate runs.

The workload run of run 005 measured 100.0 at both partitions. With one idle issue cycle after every row end, the figure drops to 88.966 and the cycle count of the ``+test=reclose`` run fails (run 003).
