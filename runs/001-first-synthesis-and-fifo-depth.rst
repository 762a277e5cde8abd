Run 001: first synthesis of every level and the FIFO depth
==========================================================

The first synthesis of each level at 1.25 ns (slow corner, LVT then SLVT, registers kept, commit ``d89675d``) gave the cell counts below. ``ELEMENT_FIFO_DEPTH`` was then set to 24, the deepest value the requirements allow, because every smaller depth moves the total further from the estimate of 118,000 placed cells.

=================  ================  ============  ===========================================
Level              Estimate (cells)  Synthesized   Note
=================  ================  ============  ===========================================
``spmv_lane``      22,000            11,764        depth 24; 10,892 at depth 16, 10,015 at 8
``spmv_reduce``    20,000            22,954        seven adders of about 2,100 cells each
``spmv_top``       10,000            6,960         partitions as black boxes
Engine (4 lanes)   118,000           76,970
=================  ================  ============  ===========================================

The gap of about 41,000 cells is in the lanes. The FP64 multiplier synthesizes to about 7,400 cells (radix-4 Booth rows and a carry-save tree built of full adders, which the kit has as single cells), where the estimate assumed it would be most of 22,000. Each FIFO entry costs about 95 cells, so the allowed range of 8 to 24 moves the engine by about 6,100 cells. The parameter cannot close the gap, and no logic is added to reach a size.

The planned sizes of the specification (``cells`` in the limits files: 44,000, 40,000 and 20,000) allow 1.5 times those figures, so the size check has ample room at every level.
