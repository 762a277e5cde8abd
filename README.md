# Sapphire-SPMV

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine for the ASAP7 kit at 800 MHz. It takes a matrix in a two-level blocked format (nonempty 512 x 512 blocks, rows coded as runs of contiguous nonzeros) on a 256-bit value stream and a 128-bit descriptor stream, multiplies four elements a cycle by a resident vector slice, and sends each finished 512-row block of y on a 256-bit result stream. It is built as four hardened lanes (`spmv_lane`), one hardened reduce partition (`spmv_reduce`) and a top (`spmv_top`), with 20 SRAM macros.

![spmv_top after routing](doc/images/spmv_top_final.png)

The picture shows the routed `spmv_top` (run 004): the west strip with the ingress logic, two rows of two lanes, the reduce column on the east side, and the wires-only channels between them.

## Targets and results

The figures come from the whole sign-off runs of run 005 on commit `d2d810b` (lane and reduce) and from the runs named in the last column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), 35 ps uncertainty | WNS +75.9 ps (lane), +78.7 ps (reduce), +150.0 ps (top) | 005 |
| Hold at SS and FF | 5 ps uncertainty (A stepping) | worst +5.5 ps (lane, reduce), +4.1 ps (top), at FF | 005 |
| Peak rate | 4 elements a cycle, no bubble within blocks | `run_throughput_pct` 100 | 005 (bench) |
| Size | about 118,000 placed cells | 98,877 placed (4 x 17,312 + 27,334 + 12,295); 76,970 synthesized | 001, 005 |
| Utilization | 56% in every partition | 58.4% (lane), 56.0% (reduce) | 005 |
| Top outline | about 1.5:1 | 307.2 x 205.2 um, 1.497:1 | 004 |
| Channels | at most 10 um | 6.48 um, under hard placement blockages | 004 |
| Signal transition | 150 ps (A), 100 ps (B) | within 150 ps at every level; trial B ECO needs 136 lane instances (0.79%) | 005, 010 |
| Clock transition | 80 ps | 37.3 ps (lane), 28.8 ps (reduce), 34.4 ps (top) at TT | 005 |
| SLVT share | at most 28% of cells | 3.1% (lane), 2.0% (reduce) | own check on run 004 layouts |
| Static IR drop | 0.8% per partition, 2.2% at the top | 0.55% (lane), 0.61% (reduce); top see Status | 005 |
| Hold buffers | under 8% of cell area | 3.6% (lane), 1.6% (reduce) | own check on run 004 layouts |
| Coverage | 90% of lines and branches | 100% at every level | 005 |
| Mutants | 85% of 30, 70% of 20 in control | 100% / 100% (lane, top), 96.7% / 100% (reduce) | 005 |
| DRC, LVS, router violations | none | none at every level | 005 |

## Status

Signed off: `spmv_lane` and `spmv_reduce` each gave SIGNOFF PASS in a whole run (run 005). The RTL is frozen at `d2d810b`.

Open:

- `spmv_top` is not signed off. Its whole run on the layouts of run 004 passed every check except static IR drop, which read 3.08% (VDD) and 2.97% (VSS) against the top's share of 2.2% once the lanes' own power was counted. The top's M8 and M9 mesh has been doubled in density and the layout rebuilt; its sign-off on that layout is the next run.
- The project's flat timing of the whole hierarchy (`make check-flat-timing`) failed hold by 12.5 ps at SS and 6.6 ps at FF on the top's stream inputs in its last run, because the top's registers are clocked about 40 ps later than the partitions' and the port budgets count from the mean of all of them. The partition boundaries all passed. `make check-reset` reported unknown `scan_out` bits after reset, because chains end on flops without a reset.
- The trial B-stepping ECO (run 010) stays within 4% at every level with the router's timing, but the top's stream inputs read about 3 ps worse in sign-off, so their A-stepping hold margin must grow before the B ECO is delivered.
- The B-stepping ECO scripts, their equivalence proofs and their sign-off configurations are not written yet.

## Using it

The tools the project needs are the `signoff` command (the project's sign-off) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the lane through global placement, equivalence of that netlist with the RTL, `signoff run --early` at every level, and the project's floorplan check with its spoilt cases.

Other targets: `make final-all` builds every level to GDS and views, `make final LEVEL=spmv_lane` one level, `make signoff` rebuilds everything and runs the whole sign-off at every level and the project's own checks (`make checks`: scan shift, reset, flat timing and targets). `build/` holds every output and is not part of the repository.

The documents are in `doc/`: the specification, the interface manual (ports, descriptors, arithmetic and ordering rules), the design review table and the integration notes. `runs/` keeps the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the sign-off command's record check compares.
