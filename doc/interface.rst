Interface
=========

Sapphire-SPMV computes y = A x in IEEE 754 binary64 for one 512-row block of y at a time. The matrix comes in the two-level blocked format described in the BVCSR SpMV paper (sections "BVCSR storage format" and "Implementation on FPGA"), with 512 x 512 blocks. This manual gives everything that is seen at the ports of ``spmv_top`` and at the boundaries of its partitions, so that a testbench and a reference model can be written from it alone.

All ports are synchronous to ``clk`` except ``rst_n``. All three streams follow AXI4-Stream rules: a transfer happens at a rising edge of ``clk`` where ``tvalid`` and ``tready`` are both high, and a source never waits for ``tready`` before it asserts ``tvalid``.

Top-level ports
---------------

=================  =====  =====  =====  ============================================================
Port               Dir    Width  Edge   Function
=================  =====  =====  =====  ============================================================
``clk``            in     1      south  Core clock, 800 MHz in mode ``func``, 100 MHz in mode ``shift``
``rst_n``          in     1      south  Reset, active low, asynchronous, synchronized inside at both edges
``scan_en``        in     1      south  Scan shift enable and clock-gate test enable
``scan_in``        in     12     south  Scan chain inputs
``scan_out``       out    12     south  Scan chain outputs, low while ``scan_en`` is low
``s_val_tdata``    in     256    west   Matrix values and vector slices, four binary64 values a beat
``s_val_tvalid``   in     1      west
``s_val_tready``   out    1      west
``s_desc_tdata``   in     128    west   Descriptors, one a beat
``s_desc_tvalid``  in     1      west
``s_desc_tready``  out    1      west
``m_res_tdata``    out    256    east   Result rows, four a beat, then one status beat
``m_res_tvalid``   out    1      east
``m_res_tready``   in     1      east
``m_res_tlast``    out    1      east   High on the status beat only
=================  =====  =====  =====  ============================================================

``scan_en`` must be low in mode ``func``. Scan chain 0 and 1 run through the top's own logic, chains 2 and 3 through ``u_lane0``, 4 and 5 through ``u_lane1``, 6 and 7 through ``u_lane2``, 8 and 9 through ``u_lane3``, and 10 and 11 through ``u_reduce``.

Descriptors
-----------

Every beat of the descriptor stream holds one descriptor. Bits [3:0] give its kind. Bits that the table does not name are ignored.

========  ==========  =====================================================================================
Kind      Code        Fields
========  ==========  =====================================================================================
RUN       1           [12:4] row, [21:13] start column, [30:22] length minus one, [31] row end
BLOCK     2           [4] slice select
ROWBLOCK  3           [12:4] row count minus one, [63:32] row-block base
VLOAD     4           [4] target slice, [11:5] beat count minus one
FLUSH     5           none
unknown   0, 6 to 15
========  ==========  =====================================================================================

A RUN describes n = length + 1 (1 to 512) consecutive stored elements of one row of the current block, at columns start, start + 1, ... start + n - 1 of the block. Its row is counted from the start of the current row-block (0 to 511). Its values are the next n elements of the value stream. When row end is set, the row is closed after this run. The stored elements include the explicit zeros that the format pads into short gaps, so a zero element is multiplied and added like any other.

A BLOCK starts a new block. Its slice select chooses which of the two resident vector slices the runs that follow read.

A ROWBLOCK starts a new row-block of row count + 1 rows (1 to 512) whose first row has the global index given by the row-block base. The base is only reported in the status beat. A ROWBLOCK leaves the result block and the collected flags as they are. Without a FLUSH before it, the rows already summed below the new row count are sent with the next FLUSH, and the others are dropped.

A VLOAD writes beat count + 1 (1 to 128) beats of the value stream into the target slice. Beat j writes x[4j] to x[4j+3] of the slice, so a full slice of 512 entries takes 128 beats. Entries beyond the loaded beats keep their contents.

A FLUSH ends the row-block. The engine closes every open row, adds every row sum into the result block, then sends the result block and a status beat on the result stream.

After reset the current slice is 0, the row count is 512 and the row-block base is 0, and no row is open.

Value stream
------------

Element k (0 to 3) of a value beat is ``s_val_tdata[64k+63:64k]``, and element 0 comes first. The value stream carries, in descriptor order, the elements of every RUN and the beats of every VLOAD. The RUNs between one BLOCK or VLOAD and the next BLOCK or VLOAD form one sequence, whose values are packed densely: a run's first element follows the previous run's last element in the same beat where there is room. Every sequence starts on a new beat, and so does every VLOAD. The unused elements of the last beat of a sequence are ignored. A VLOAD ends a sequence also when it falls between two RUNs of one block or of one open row. FLUSH, ROWBLOCK and descriptors of unknown kind do not start a new beat. There is no other padding.

Example, runs of 1, 3 and 5 elements after a BLOCK: beat 0 holds a | b c d, beat 1 holds e f g h, beat 2 holds i and three ignored elements. The first run is a, the second b c d, the third e to i.

Example, a BLOCK, a run of 6 elements, a VLOAD of one beat and a run of 2 elements: beat 0 holds a b c d, beat 1 holds e f and two ignored elements, beat 2 is the vector beat, and beat 3 holds g h and two ignored elements. Four beats are sent. With a run of 8 elements before the VLOAD, beats 0 and 1 are full and no element is ignored before the vector beat.

A VLOAD beat holds x[4j+k] in element k.

Processing
----------

A run of n elements is processed as ceil(n/4) groups. Group g of a run covers columns c = start + 4g to c + 3 and the matching elements, one element for each of the four lanes, and lanes whose column lies beyond the run's end are masked. Lane i multiplies its element by x[c + i] of the selected slice. Every cycle one group can be issued. A run of n elements takes ceil(n/4) cycles, and runs and rows follow each other without a bubble, so peak rate is four stored elements a cycle. A BLOCK or a descriptor of unknown kind may cost one issue cycle, and a ROWBLOCK up to three.

Arithmetic
~~~~~~~~~~

All arithmetic is binary64 with these rules, which apply to every multiply and add:

- Round to nearest, ties to even.
- A subnormal input is taken as a zero of the same sign.
- The result is rounded to 53 bits as if the exponent range were unbounded. A rounded result below the smallest normal magnitude (2^-1022) becomes a zero with the sign of the exact result. The test is made after rounding, so an exact result below 2^-1022 that rounds up to 2^-1022 is kept.
- A rounded result whose magnitude reaches 2^1024 becomes an infinity of its sign and sets the overflow flag.
- Every NaN result is the quiet NaN 0x7FF8000000000000. Infinity minus infinity, zero times infinity, and any signaling NaN operand set the invalid flag. A quiet NaN operand sets no flag.
- An exact zero sum is +0 unless both operands are -0. A zero product has the exclusive OR of the operands' signs.

Products at the boundary:

=======================================  ===========================================  ==================
Operands                                 Exact product                                Result
=======================================  ===========================================  ==================
0x3FEFFFFFFFFFFFFF x 0x0010000000000000  (1 - 2^-53) x 2^-1022, exact in 53 bits      0x0000000000000000
0x3FEFFFFFFFFFFFFE x 0x0010000000000001  (1 - 2^-104) x 2^-1022, rounded up           0x0010000000000000
0x3FE5555555555555 x 0x0018000000000000  (1 - 2^-54) x 2^-1022, a tie, rounded up     0x0010000000000000
0xBFE5555555555555 x 0x0018000000000000  -(1 - 2^-54) x 2^-1022, a tie, rounded up    0x8010000000000000
=======================================  ===========================================  ==================

IEEE 754 arithmetic with subnormal results gives 0x0010000000000000 for the first product, so a model that uses the host's arithmetic differs from the engine there.

The order of every operation is fixed, so results are exact to the bit:

- Product p_i = element_i x x[c + i]. A masked lane gives p_i = +0 and no flag.
- Group sum = (p_0 + p_1) + (p_2 + p_3).
- The groups of a row are numbered 0, 1, 2 ... in issue order, across runs and across blocks. Partial sum q_k (k = 0, 1, 2) is group k, then plus group k + 3, then plus group k + 6, and so on, added left to right. The first group of a partial sum is taken as it is.
- Row sum = (q_0 + q_1) + q_2, where a partial sum without groups is +0.
- New result value = stored result value + row sum, where a row that has not been written since the last drain reads as +0.

The invalid and overflow flags of every operation above are collected for the status beat of the first FLUSH that follows the RUN in descriptor order.

Rows
~~~~

A row opens with the first RUN that names it and closes after a RUN with row end set. A row may stay open across BLOCK descriptors, because a block row can span several blocks of the matrix. A row that is closed and later opened again is summed again, and its second row sum is added to the first result, in order.

Result stream
-------------

A FLUSH sends ceil((row count + 1)/4) result beats and then one status beat. Result beat b holds rows 4b to 4b + 3 of the row-block, row 4b + k in ``m_res_tdata[64k+63:64k]``. A row that was not written since the last drain reads +0, and so do the rows past the row count in the last beat. ``m_res_tlast`` is high on the status beat only. ``m_res_tvalid`` stays high from the first result beat to the status beat, so a drain sends a beat in every cycle with ``m_res_tready`` high. After the status beat every row of the result block reads +0 again.

Status beat:

=========  ==========================================================================
Bits       Field
=========  ==========================================================================
[31:0]     Row-block base of this row-block
[40:32]    Row count minus one
[48]       invalid: an operation of this row-block gave a NaN from non-NaN operands, or read a signaling NaN
[49]       overflow: an operation of this row-block overflowed
[50]       run_range: a RUN had start + length past column 511
[51]       run_row: a RUN named a row at or past the row count
[52]       row_change: a RUN named another row while a row was open, or a FLUSH or ROWBLOCK came while a row was open
[53]       bad_kind: a descriptor of unknown kind
[73:64]    row_sums, C stepping only: the row sums added into this result block, held at 1023. 0 in the A and B steppings
others     0
=========  ==========================================================================

In the C stepping, row_sums counts one for every close of a row since the previous status beat or the reset: a RUN with row end set, and the close of an open row by a RUN for another row, a ROWBLOCK or a FLUSH. A row closed twice counts twice. A malformed RUN closes nothing and counts nothing. The count stops at 1023 and stays there until the status beat. A row-block without RUNs after a FLUSH or a reset, and the second of two FLUSH descriptors back to back, report 0. A ROWBLOCK clears nothing, so the closes before it, its own close of an open row among them, count toward the status beat of the FLUSH that follows it. The other fields are those of the A and B steppings.

Errors
------

Every code of every field has a defined beat count, so a malformed descriptor never puts the two input streams out of step.

- A RUN with start + length + 1 greater than 512 (run_range), or with a row at or past the current row count (run_row), consumes its n elements from the value stream and discards them. Nothing else changes: an open row stays open, even when the malformed RUN names another row, and no row_change is flagged for it.
- A RUN for another row while a row is open first closes the open row (row_change), then proceeds. So does a FLUSH or a ROWBLOCK while a row is open. The close is an empty group, with all four lanes masked, issued for the open row, so that its group sum +0 takes its place in the order above.
- A descriptor of unknown kind carries no values and is otherwise ignored (bad_kind).

Each error flag is set in the status beat of the first FLUSH that follows the descriptor in descriptor order. The row_change of a FLUSH that closes an open row is set in the status beat of that FLUSH itself. The assignment does not depend on when a descriptor is taken, on the progress of a drain or on ``m_res_tready``. A descriptor of unknown kind or a malformed RUN that comes right after a FLUSH is reported with the next FLUSH, even when it is taken while the first FLUSH is still draining. A RUN that breaks both rules sets both flags.

Ordering where requests meet
-----------------------------

========================================================  ==================================================================
Case                                                      Outcome
========================================================  ==================================================================
VLOAD to the slice that runs are reading                  Reads and writes take effect in descriptor order. Groups before the VLOAD read the old entries, groups after it the new ones.
VLOAD while a drain is in progress                        Allowed. The slice is written during the drain.
RUN, ROWBLOCK or FLUSH while a drain is in progress       Held until the drain ends. BLOCK, VLOAD, a malformed RUN and a descriptor of unknown kind go on, since they issue no group to the lanes.
A row closed twice, three or more cycles apart            The second row sum is added to the first result.
A row closed twice, one or two cycles apart               The second close is held for up to two cycles, then as above. This costs up to two cycles of throughput.
Value stream ahead of the descriptor stream               Value beats are taken while the ingress buffers have room (at least two beats), then ``s_val_tready`` stays low.
Value stream behind the descriptor stream                 Descriptors are taken while the queues behind the decoder have room, and ``s_desc_tready`` may fall and rise again meanwhile. Once they are full it stays low. How many descriptors are taken is free. Groups wait for their values.
``m_res_tready`` low during a drain                        The drain stops. No beat is lost or repeated.
Row-block without RUNs (ROWBLOCK, FLUSH)                  Drains rows of +0 and a status beat when a FLUSH or a reset came before it. Otherwise the rows summed before its ROWBLOCK are drained as Descriptors states.
Two FLUSH descriptors back to back                        The second drains after the first, with the same row-block base and row count and rows of +0.
========================================================  ==================================================================

Reading a slice entry that no VLOAD has written since reset gives an undefined value.

Reset
-----

The engine has one clock domain. ``rst_n`` low resets all of it at once: every queue and buffer is emptied, open rows are dropped, a drain in progress is abandoned, the collected flags are cleared, every row of the result block reads +0, and the current slice, row count and row-block base take their values after reset. The vector slices are undefined after a reset and must be loaded again.

The reset is synchronous to ``clk``, so ``clk`` must run while it acts. In the table, edge L1 is the first rising edge of ``clk`` at which ``rst_n`` is low, and edge H1 the first rising edge after it at which ``rst_n`` is high again. L2, L3 and H2 to H6 count on from there. An edge that falls inside the setup window of a change of ``rst_n`` may take either level, so ``rst_n`` must stay low across two rising edges to be sure of a reset. One edge low is a full reset.

=====================================  ==========================================================================
Edges                                  Behaviour
=====================================  ==========================================================================
L1, L2 and L3                          The engine runs on. Transfers at these edges complete as usual. The
                                       descriptors and value beats taken are lost with the reset, and the
                                       result beats sent are valid.
From L4 to H3 (at least one edge)      The engine is cleared at each edge. ``s_val_tready``, ``s_desc_tready``
                                       and ``m_res_tvalid`` are low, so no transfer completes.
H4 and H5                              The engine runs. Both ``tready`` outputs may be either level.
H6 on                                  Both ``tready`` outputs are high while the engine has room.
=====================================  ==========================================================================

In every case an edge clears the engine exactly when ``rst_n`` was low at the third edge before it, and the three handshake outputs are low in the cycle before such an edge, so resets that overlap act as both their sequences together. At power-up every output is undefined until edge L4 of the first reset. The three handshake outputs change only after a rising edge of ``clk``, never with ``rst_n`` itself. When ``rst_n`` is low at L1 alone, the engine is cleared at the single edge L4, which is then also H3. A transfer offered in the first cycle after ``rst_n`` rises completes once ``tready`` rises.

Partition boundaries
--------------------

Every port of a partition is driven by a flip-flop and captured by a flip-flop, except ``m_res_tready`` and the result port signals, which pass the top's port buffers straight into ``u_reduce``.

``spmv_lane``
~~~~~~~~~~~~~

Four copies. ``u_lane0`` and ``u_lane1`` form the north chain, ``u_lane2`` and ``u_lane3`` the south chain. The top drives the command bus of ``u_lane0`` and ``u_lane2``, which register it and pass it on to ``u_lane1`` and ``u_lane3`` one cycle later.

======================  =====  =====  ======================================================================
Port                    Dir    Width  Function
======================  =====  =====  ======================================================================
``clk``                 in     1
``rst_n``               in     1      Synchronized reset from the top, active low, registered again inside
``scan_en``             in     1
``scan_in``             in     2
``scan_out``            out    2
``lane_id``             in     2      Lane number, tied at the top
``cmd_in_push``         in     1      Push one element into the element FIFO
``cmd_in_data``         in     256    Pushed elements (lane i takes bits [64i+63:64i]), or a vector beat
``cmd_in_read``         in     1      Read slot: pop the FIFO and multiply by the slice entry
``cmd_in_write``        in     1      Write slot: write the vector beat on ``cmd_in_data`` into the slice
``cmd_in_flush``        in     1      Flush marker slot
``cmd_in_column``       in     9      Group's first column (read), or 4 x beat number (write)
``cmd_in_slice``        in     1      Slice of the read or write
``cmd_in_mask``         in     4      Lanes enabled in a read slot, bit i for lane i
``cmd_in_row``          in     9      Row of a read slot
``cmd_in_last``         in     1      Read slot closes its row
``cmd_out_*``           out           Copy of each ``cmd_in_*`` port, one cycle later, valid with its slot bit
``prod_in_valid``       in     1      Upstream lane's product (tied low in the first lane of a chain)
``prod_in_data``        in     64
``prod_in_flags``       in     2      [0] invalid, [1] overflow
``prod_fwd_valid``      out    1      ``prod_in_*`` registered once, aligned with this lane's own product
``prod_fwd_data``       out    64
``prod_fwd_flags``      out    2
``prod_out_valid``      out    1      This lane's product of a read slot
``prod_out_data``       out    64
``prod_out_flags``      out    2
``prod_out_flush``      out    1      Flush marker, in order with the products
``prod_out_row``        out    9      Row of the product's group
``prod_out_last``       out    1      The product's group closes its row
======================  =====  =====  ======================================================================

Fields that a slot does not use carry no defined value, and so does the data of a masked lane. In one cycle at most one of ``cmd_in_read``, ``cmd_in_write`` and ``cmd_in_flush`` is high. ``cmd_in_push`` and ``cmd_in_write`` are never high together, because they share ``cmd_in_data``. A push may come together with a read slot, and the top never issues a read slot for an element before the cycle after its push. The top keeps the FIFO occupancy itself and never pushes into a full FIFO. A masked lane still pops its FIFO entry, which the top pushed as an empty slot. A read of lane i addresses column ``cmd_in_column + i``, which lies in bank (column mod 4) at address {slice, column[8:2]}. A write slot writes element k of the beat into bank k at address {slice, ``cmd_in_column[8:2]``} in all four banks at once.

A read or flush slot on ``cmd_in_*`` in cycle t gives ``prod_out_*`` in cycle t + 10. The data, flags, row and last outputs are valid only in a cycle with ``prod_out_valid`` or ``prod_out_flush`` high, and hold otherwise, outside reset. ``prod_fwd_data`` and ``prod_fwd_flags`` change only after a cycle with ``prod_in_valid`` high. The column, slice, mask, row and last fields of ``cmd_out_*`` change only after a read or write slot, and ``cmd_out_data`` only after a push or a write slot. A lane takes slots from the cycle after its ``rst_n`` rises. Each SRAM sees at most one access a cycle, in slot order.

``spmv_reduce``
~~~~~~~~~~~~~~~

=====================  =====  =====  ==========================================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================================================
``clk``                in     1
``rst_n``              in     1      Synchronized reset from the top, active low, registered again inside
``scan_en``            in     1
``scan_in``            in     2
``scan_out``           out    2
``prod_in_valid``      in     1      From ``u_lane1.prod_out_valid``
``prod_in_data``       in     256    Product of lane k in bits [64k+63:64k]
``prod_in_flags``      in     8      Flags of lane k in bits [2k+1:2k]
``prod_in_flush``      in     1      From ``u_lane1``
``prod_in_row``        in     9      From ``u_lane1``
``prod_in_last``       in     1      From ``u_lane1``
``flush_base``         in     32     Row-block base, stable from the FLUSH slot until ``drain_done``
``flush_count``        in     9      Row count minus one, stable likewise
``flush_errors``       in     4      [0] run_range, [1] run_row, [2] row_change, [3] bad_kind, stable likewise
``drain_done``         out    1      One-cycle pulse after the status beat is sent
``m_res_tdata``        out    256
``m_res_tvalid``       out    1
``m_res_tready``       in     1      Not registered at the top
``m_res_tlast``        out    1
=====================  =====  =====  ==========================================================================

Product k comes from ``u_lane1.prod_fwd_*`` (k = 0), ``u_lane1.prod_out_*`` (k = 1), ``u_lane3.prod_fwd_*`` (k = 2) and ``u_lane3.prod_out_*`` (k = 3). The reduce never stalls its input. The top issues two read slots with ``cmd_in_last`` set for the same row at least three cycles apart, and the reduce adds the second row sum to the first through a forwarding path. The top issues no read slot and no FLUSH between a FLUSH slot and ``drain_done``.
