Run 025: spare cells in the base layers
=======================================

Every level now carries clusters of spare cells for a change of function in the metal layers alone (`Spare cells` in the specification). The scan stage places them after its global placement (``flow/spares.tcl``), so that the spare flip-flops join the chains by location. The three levels were laid out with ``make final-all`` in a development build that started from the build of run 024, and each A level was timed by sign-off with ``signoff run signoff/<level>.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir --out build/signoff/<level>``. The B ECO then ran on each level (``make -f Makefile -f eco/eco.mk LEVEL=<level> eco``), partitions first. The figures below are those of the third layout (commit ``fc5a8b4``), after the two fixes that this record describes.

::

   spares: 19 clusters on a grid of 5 x 5 tiles, 38 inv, 19 buf, 38 nand2, 19 nor2, 19 xor2, 19 aoi21, 19 oai21, 19 mux2, 38 flop
   spares: 20 clusters on a grid of 3 x 9 tiles, 20 inv, 20 buf, 20 nand2, 40 nor2, 40 xor2, 20 aoi21, 20 oai21, 40 mux2, 40 flop
   spares: 26 clusters on a grid of 12 x 8 tiles, 26 inv, 26 buf, 26 nand2, 26 nor2, 26 xor2, 26 aoi21, 26 oai21, 26 mux2, 26 flop
   b_stepping: 280 spare cells kept
   count_changes: PASS, 29 changes (0.11%), SLVT 3.68%, hold buffers 1.76%

The floorplan check passed on the placed and the routed layouts of all three levels. The farthest cell from a spare of any kind lies 18.7 um away in the lane, 21.7 um in the reduce and 20.3 um at the top, against 25 um. Its utilization item reads the routed partitions with their fill and fails there, as it did before, because it is written for the placed layouts. All 20 clusters of the reduce lie within 25 um of a cell of the result drain or the output buffer, with 37 spare flip-flops, 37 XOR2 and 37 mux2 among them. No ECO used, moved or removed a spare.

The top's clock offset
----------------------

With spare flip-flops in their trees, the partitions' mean insertion delays at SS came out 11.4 ps shorter in the lane (173.0 to 161.6 ps) and 20.3 ps shorter in the reduce (189.4 to 169.1 ps). The top's choice of partition delay buffers then reached only 13.0 ps on the placement's estimate, and the first routed top failed the targets check:

::

   flat slow, all registers 307.7 to 362.4 ps, skew 54.7 ps; mean arrivals of the levels 18.3 ps apart, at most 15
   check-targets spmv_top: FAIL, mean clock arrivals of the levels 18.3 ps apart at slow (8 s)

The steps between the last buffer's cells were too coarse for the new delays. ``CTS_DELAY_CELLS`` at the top now holds ``BUFx5`` and ``BUFx6f`` as well (``5b08e77``). On the third layout the choice reached 7.9 ps on the estimate, and the routed top reads 12.9 ps at SS and 4.4 ps at FF in the targets check, and 13.2 ps and 4.3 ps in flat timing on sign-off's parasitics, against the limit of 15 ps.

The lane's scan enable
----------------------

On the second layout ``make checks`` failed the lane's input loads:

::

   build/spmv_lane/views/spmv_lane_slow.lib: scan_en presents 8.95 fF, over 3.6 fF
   build/spmv_lane/views/spmv_lane_slow.lib: scan_en allows 138.7 ps, under 145 ps

The pin's net fed the root of the ``scan_en`` tree and two hold buffers, where it had fed one hold buffer in run 023, and each brought its own wire. A partition's ``scan_en`` now gets a buffer at its pin once placement's repair has built the tree, and the pin's net is dont_touch from there on (``fc5a8b4``). The lane's largest input load is then 2.00 fF (``prod_in_data[56]``), and every partition input allows at least 149 ps.

Figures before and after
------------------------

Before is release 1.1.1 (run 023, the same layouts as run 024). After is the third layout of this run, A by sign-off's timing and drop checks, and B by the ECO's own timing, since no B sign-off ran.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``spmv_lane``
     - ``spmv_reduce``
     - ``spmv_top``
   * - Spare cells with their ties
     - 0 -> 247 (33.5 um2)
     - 0 -> 280 (40.2 um2)
     - 0 -> 260 (32.6 um2)
   * - Cells after routing
     - 17,436 -> 17,931
     - 26,921 -> 27,365
     - 12,231 -> 12,581
   * - Utilization after routing (without spares)
     - 72.7% -> 73.4% (73.0%)
     - 71.0% -> 71.2% (70.7%)
     - own rows 38.2%, 9.2%, 45.5% -> 38.8%, 11.2%, 46.6%
   * - Setup WNS at SS, A
     - +90.3 -> +86.5 ps
     - +67.9 -> +78.5 ps
     - +208.6 -> +226.7 ps
   * - Hold WNS at FF, A
     - +5.7 -> +5.1 ps
     - +5.4 -> +4.3 ps
     - +6.5 -> +8.1 ps
   * - Signal transition at SS, A
     - 92.6 -> 89.6 ps
     - 89.5 -> 90.7 ps
     - 93.3 -> 97.9 ps
   * - Static drop
     - 0.33% -> 0.31%
     - 0.43% -> 0.43%
     - 1.38% -> not measured
   * - Power, workload at TT
     - 29.45 -> 29.52 mW
     - 37.71 -> 37.33 mW
     - n/a
   * - B ECO: added, resized (share)
     - 39, 1 (0.23%) -> 55, 0 (0.31%)
     - 28, 0 (0.10%) -> 29, 0 (0.11%)
     - 70, 10 (0.65%) -> 7, 0 (0.06%)
   * - B hold at FF, ECO's timing
     - +2.1 -> +2.1 ps
     - +2.1 -> +2.1 ps
     - +3.8 -> +3.5 ps

Flat timing on sign-off's parasitics gives +73.0 ps of setup at SS and +4.3 ps of hold at FF in A (+66.1 and +4.0 ps in run 023). The top's worst signal transition at SS rose to 97.9 ps, under the A limit of 150 ps and 2.1 ps under the B stepping's 100 ps, and its ECO found no slew violation.

Own checks
----------

On the third layout ``make checks`` passed: scan shift at all three levels (3,258, 5,221 and 21,059 flip-flops, the spare flip-flops among them), reset, flat timing, the routed top's floorplan, the bump pattern, the timing of ``scan_en``, the targets, the input loads and the port cells. On the B layouts ``make STEPPING=b`` passed ``check-scan`` at all three levels, ``check-reset``, ``check-port-loads`` and ``check-port-cells`` at both partitions, and ``check-floorplan-routed``. ``make check-floorplan-cases`` and ``make eco-cases`` passed, with the new cases failing their items:

::

   FAIL  spares/flop/count: 20 of SDFHx1_ASAP7_75t_L, at least 38
   FAIL  spares/xor2/distance: every cell within 155.8 um of one, at most 25 um, the farthest at (75.9, 82.8)
   count_changes: FAIL, 2 spare cell changes, first spare_nand2_0_0/A on _0412_, was spare_tie_lo_0

The lane's first ECO put a hold buffer ahead of the scan input of ``spare_flop_7_0``, on its shift path from the flip-flop before it in the chain, and the count failed it. The count now lets a spare flip-flop's scan input alone change, because such a buffer leaves the flop unused and in its chain. A use of a spare flip-flop always moves its data input off the tie net, which the count still fails.

Not run or not judged here
--------------------------

- The top's drop was not measured. Sign-off takes each partition's power from a passing whole run of that partition, and the partitions' runs here were ``--only`` runs, so the top's run counted them at 0 mW and read 0.29%, which is not the engine's figure. The partitions' power moved by +0.07 and -0.38 mW. ``make ir-alignments`` was not run.
- No B sign-off ran, and no whole A run. ``make STEPPING=b check-scan-enable`` needs the B runs' parasitics and failed for want of them. With the ECO's own parasitics (``SCAN_ENABLE_SPEF=build/<level>_b/parasitics/SS.spef``) it passed at all three levels. ``equiv``, ``structure`` and ``placement`` of sign-off were run on the reduce's first layout alone (``--out build/signoff-try/spmv_reduce``) and passed with its spares. ``make check-cases`` was not run as a whole, and the hand-off views were not collected. Its cases of the scan, reset, floorplan, routed floorplan, input loads and port cells checks were run and failed their checks as they should.
- ``make check-case-targets`` fails on this layout. Its case ``reduce_branch_weak`` makes the reduce's branch buffer a ``BUFx2``, which read 19 ps late at FF on the layout of run 023, and expects the targets check to fail at FF. Here the reduce lies 5.5 ps after the top's registers at FF before the change, and the spoilt top fails at SS alone (34.8 ps apart at SS, 11.8 ps at FF). Making its delay buffer a ``BUFx2`` as well gives 12.7 ps at FF, still under 15 ps. The case needs a spoil that moves the levels apart at FF on this layout.
- The levels' clock offset at SS lies 2.1 ps under its limit in the targets check, against about 10 ps before.
