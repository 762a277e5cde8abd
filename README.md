# Sapphire-SPMV

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine for the ASAP7 kit at 800 MHz. It takes a matrix in a two-level blocked format (nonempty 512 x 512 blocks, rows coded as runs of contiguous nonzeros) on a 256-bit value stream and a 128-bit descriptor stream, multiplies four elements a cycle by a resident vector slice, and sends each finished 512-row block of y on a 256-bit result stream. It is built as four hardened lanes (`spmv_lane`), one hardened reduce partition (`spmv_reduce`) and a top (`spmv_top`), with 20 SRAM macros.

![spmv_top after routing](doc/images/spmv_top_final.png)

The picture shows the routed `spmv_top` (run 004): the west strip with the ingress logic, two rows of two lanes, the reduce column on the east side, and the wires-only channels between them.

## Targets and results

The figures come from the whole sign-off runs named in the last column: run 006 on commit `46bea82` for the lane and the reduce, run 005 on commit `d2d810b` for the top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), 35 ps uncertainty | WNS +75.9 ps (lane), +78.7 ps (reduce), +150.0 ps (top) | 006, 005 |
| Hold at SS and FF | 5 ps uncertainty (A stepping) | worst +5.4 ps (lane), +5.7 ps (reduce), +4.1 ps (top), at FF | 006, 005 |
| Peak rate | 4 elements a cycle, no bubble within blocks | `run_throughput_pct` 100 | 005 (bench) |
| Size | about 118,000 placed cells | 109,421 placed (4 x 17,447 + 27,338 + 12,295); 76,970 synthesized | 001, 006, 005 |
| Utilization | 56% in every partition | 58.5% (lane), 56.0% (reduce) | 006 |
| Top outline | about 1.5:1 | 307.2 x 205.2 um, 1.497:1 | 004 |
| Channels | at most 10 um | 6.48 um, under hard placement blockages | 004 |
| Signal transition | 150 ps (A), 100 ps (B) | held to 100 ps by the routed repair: 89.6 ps (lane), 91.1 ps (reduce), 99.8 ps (top) | 006 |
| Clock transition | 80 ps | 37.3 ps (lane), 28.8 ps (reduce), 34.4 ps (top) at TT | 005 |
| SLVT share | at most 28% of cells | 3.1% (lane), 2.0% (reduce), 3.8% (top) | 006 (own check) |
| Static IR drop | 0.8% per partition, 2.2% at the top | 0.55% (lane), 0.61% (reduce); top 3.08% before its mesh was doubled, not yet measured after | 006 |
| Hold buffers | under 8% of cell area | 3.6% (lane), 1.6% (reduce), 5.1% (top) | 006 (own check) |
| Coverage | 90% of lines and branches | 100% at every level | 005 |
| Mutants | 85% of 30, 70% of 20 in control | 100% / 100% (lane, top), 96.7% / 100% (reduce) | 006, 005 |
| DRC, LVS, router violations | none | none at every level (top: on the layout before the mesh change) | 006, 005 |

## Status

Signed off: `spmv_lane` and `spmv_reduce` each gave SIGNOFF PASS in a whole run (run 006, commit `46bea82`). A later rebuild from the same scripts gave layouts with other hashes, so both must be rebuilt from a clean checkout and run again before the verdicts are relied on (run 006 says what was seen). The RTL is frozen at `d2d810b`.

Not signed off: `spmv_top`. Its last whole run (run 006) failed `electrical` because `rst_n` lost its input buffer to the setup repair after the clock tree. Its static IR drop read 3.08% on VDD against its 2.2% share once the lanes' power was counted, the M8 and M9 mesh was then doubled, and the drop on the new mesh has not been measured with the partitions' power yet. Every other check of the top passed in run 005 or 006.

The flow at HEAD (run 007) keeps the top's port buffers and balances the top's tree against the partitions; on that layout the project's flat timing and targets checks pass, but no whole sign-off has run on it yet.

Open, each with its figure in `signoff/pending`:

- the top's `rst_n` port buffer and its IR drop, above;
- a whole sign-off of every level on the layouts of run 007;
- `make check-reset` finds nine `scan_out` bits unknown after reset, because their chains end on flops without a reset;
- the trial B-stepping ECO (run 010) stays within 4% at every level with the router's timing, but the top's stream inputs read about 3 ps worse in sign-off, so their hold margin must grow before the B ECO;
- the B-stepping ECO scripts, their equivalence proofs and their sign-off configurations are not written yet;
- the engine is about 109,400 placed cells against the estimate of 118,000, with `ELEMENT_FIFO_DEPTH` at its maximum of 24 (run 001).

## Using it

The tools the project needs are the `signoff` command (the project's sign-off) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the lane through global placement, equivalence of that netlist with the RTL, `signoff run --early` at every level, and the project's floorplan check with its spoilt cases.

Other targets: `make final-all` builds every level to GDS and views, `make final LEVEL=spmv_lane` one level, `make signoff` rebuilds everything and runs the whole sign-off at every level and the project's own checks (`make checks`: scan shift, reset, flat timing and targets). `build/` holds every output and is not part of the repository.

The documents are in `doc/`: the specification, the interface manual (ports, descriptors, arithmetic and ordering rules), the design review table and the integration notes. `runs/` keeps the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the sign-off command's record check compares.
