Run 029: the C stepping's function on RTL
==========================================

The C stepping reports in bits [73:64] of the status beat the number of row sums added into the result block since the last status beat or the reset, held at 1023. The frozen RTL, model and testbench stay as they are. The change is three patches in ``eco/c_stepping``, which ``make c-sources`` applies to copies under ``build/c_stepping``. The RTL patch adds one 10-bit register, ``row_sums`` in ``spmv_reduce``, raised by ``sum_valid`` (``u_row_merge.stage_valid[6]``) and cleared by the reset and the drain's ``clear``, and a port of ``reduce_drain`` that places it in the status word. The model counts every ``close_row``, and the testbench gains the ``row_sums`` test. No layout was built, since the metal ECO is not yet written.

The testbench compares whole beats, so once the model fills the field every status beat of every test checks the count. On the frozen RTL with the patched model and testbench, built directly with the simulator that sign-off's bench uses, every one of the twelve runs failed at its first status beat with a nonzero count, for example::

   error at cycle 3516: result mismatch in row-block 0, status beat: row_sums 0, expected 382
   error at cycle 1131: result mismatch in row-block 0, status beat: row_sums 0, expected 1023

The first line is from ``workload``, the second from ``row_sums``. ``flush`` failed at row-block 13, the first of its row-blocks with RUNs.

Sign-off on the C reduce
------------------------

Each run used 4 threads and its own folder under ``build/signoff-try``, and all but the last two read ``signoff/spmv_reduce_c.toml``.

=============================================  =====================================================  ========
Run                                            Result                                                 Time
=============================================  =====================================================  ========
``make c-bench`` (``--only bench``)            PASS, 12 of 12 runs, throughput 100, 6,802 cycles      54 s
``--only faults``                              PASS, each of the 3 faults caught                      200 s
``--only coverage,mutants``                    lines and branches 100%, mutants 96.7% and 100%       138 s
``--only lock,design``                         PASS                                                   6 s
``--only lock,design,bench,coverage,mutants``  PASS, with the figures of the runs above               207 s
``make c-bench-top`` (``spmv_top_c.toml``)     PASS, 12 of 12 runs                                    63 s
``--only faults`` (``spmv_top_c.toml``)        PASS, both faults of the top's B stepping caught       155 s
=============================================  =====================================================  ========

The mutants' one survivor is that of the B stepping, a constant of ``result_block.sv`` (``read_enable <= 4'd0``). One drawn control mutant lay in the new count (bit 0 of its cleared value inverted) and was caught.

The faults spoil the patched copy of ``spmv_reduce.sv``. The table gives the runs that failed on each. The ``row_sums`` test fails on all three.

========================  ======================================  ================================================================
Fault                     Spoilt count                            Runs that failed (first mismatch)
========================  ======================================  ================================================================
``c_row_sums_wrap``       wraps at 1024                           ``row_sums`` (76, expected 1023)
``c_row_sums_kept``       not cleared by the status beat          9 of 12, among them ``workload`` (764, expected 382) and ``row_sums`` (1023, expected 80)
``c_row_sums_unreset``    not cleared by reset                    ``reset`` (151, expected 48), ``row_sums`` (15, expected 6)
========================  ======================================  ================================================================

The top's faults (``row_end_bubble`` and ``reset_gating_async``) patch the frozen RTL, which the C bench reads only through its copies, so in ``spmv_top_c.toml`` each of them remakes the copies with ``make c-sources``. They were caught by ``reclose`` (455 cycles in a window that allows 448) and by ``reset``.

Not run
-------

Gate-level simulation, synthesis, equivalence and every layout check of the C stepping were not run, since there is no C netlist or layout. Coverage and mutants of ``spmv_top_c`` were not run. The C bench has twelve runs, the most that sign-off takes, so ``random`` with seed 3 was left out of it.
