# Sapphire-SPMV

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine for the ASAP7 kit at 800 MHz. It takes a matrix in a two-level blocked format (nonempty 512 x 512 blocks, rows coded as runs of contiguous nonzeros) on a 256-bit value stream and a 128-bit descriptor stream, multiplies four elements a cycle by a resident vector slice, and sends each finished 512-row block of y on a 256-bit result stream. It is built as four hardened lanes (`spmv_lane`), one hardened reduce partition (`spmv_reduce`) and a top (`spmv_top`), with 20 SRAM macros.

![spmv_top after routing](doc/images/spmv_top_final.png)

The picture shows the routed `spmv_top` of run 011: the west strip with the ingress logic, two rows of two lanes, the reduce column on the east side, and the wires-only channels between them. It was drawn by `make final` (`build/spmv_top/reports/spmv_top_final.png`) and reduced with ImageMagick (`convert -resize 560x560 -colors 64`), as were the lane's and the reduce's pictures in `doc/images`.

## Targets and results

The A-stepping figures come from the whole sign-off runs of run 009 for the lane and the reduce (commit `fad0d24`, the same layouts as at HEAD) and of run 011 for the top (commit `3e7b8bf`). The B-stepping figures come from the B sign-off runs of run 011 on those databases (ECO of commit `ad28de8`). Utilization, SLVT share and hold-buffer area come from `make checks` and `eco/count_changes.py` on the same layouts.

| Target | Specification | Measured (lane, reduce, top) | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), 35 ps uncertainty | WNS +75.9, +78.7, +77.9 ps | 009, 011 |
| Hold at SS and FF, A stepping | 5 ps uncertainty | worst +5.4, +5.7, +3.7 ps, at FF | 009, 011 |
| Hold at SS and FF, B stepping | 10 ps uncertainty | worst +0.4, +0.7, +0.6 ps, at FF | 009, 011 |
| Signal transition | 150 ps (A), 100 ps (B) | B sign-off passes at 100 ps at every level; router figures 89.6, 91.1, 100.0 ps | 009, 011 |
| Clock transition | 80 ps | 37.3, 28.8, 38.5 ps at TT | 009, 011 |
| Peak rate | 4 elements a cycle, no bubble within blocks | `run_throughput_pct` 100 | 009 (bench) |
| Size | about 118,000 placed cells | 110,362 placed (4 x 17,447 + 27,338 + 13,236); 76,970 synthesized | 001, 011 |
| Utilization | 56% in every partition | 58.5%, 56.0% | 009 (own check) |
| Top outline | about 1.5:1 | 307.2 x 205.2 um, 1.497:1 | 004 |
| Channels | at most 10 um | 6.48 um, under hard placement blockages | 004 |
| SLVT share | at most 28% of cells | 3.1%, 2.0%, 1.7% (B: 3.15%, 1.99%, 1.71%) | 009, 011 |
| Static IR drop | 0.8% per partition, 2.2% at the top | 0.55%, 0.61%, 2.03% (VDD; 1.91% on VSS) | 009, 011 |
| Hold buffers | under 8% of cell area | A: 3.6%, 1.6%, 6.3%; B: 3.58%, 1.62%, 6.35% | 009, 011 |
| B ECO changes | at most 4% of instances | 2 added (0.01%), none, 3 added and 2 resized (0.04%) | 009, 011 |
| Coverage | 90% of lines and branches | 100% at every level | 009, 011 |
| Mutants | 85% of 30, 70% of 20 in control | 100% / 100% (lane), 96.7% / 100% (reduce), 100% / 100% (top) | 009, 011 |
| DRC, LVS, router violations | none | none at every level | 009, 011 |

## Status

Signed off in the A stepping, each by SIGNOFF PASS in a whole run of the sign-off command: `spmv_lane` and `spmv_reduce` (run 009, commit `fad0d24`; the layouts at HEAD are the same files) and `spmv_top` (run 011, commit `3e7b8bf`). The B stepping, an ECO on those frozen databases, gave SIGNOFF PASS at every level in whole runs of its own configurations (`signoff/<level>_b.toml`, run 011, ECO of commit `ad28de8`), with the equivalence of each B netlist to the frozen A netlist proved and the frozen parts checked. The project's own checks (`make checks`: scan shift through all twelve chains, the four-state reset simulation, flat timing across the hierarchy, and the targets) pass on the same layouts. `signoff/pending` is empty.

The RTL changed after the freeze of `d2d810b` for one case of the second plan review (DR-11 in `doc/design_review.rst`): `rst_n` is now synchronized at both edges, and the stream handshakes are gated by the reset register, so that they change only after clock edges. The other three cases of that review (DR-12 to DR-14) held on the design as it was and got directed tests.

Left open, and where it is written down:

- Hold slack in the B stepping is thin: +0.4 ps and +0.7 ps at FF in the lane and the reduce, +0.6 ps at the top (runs 009 and 011). Sign-off reads the top's descriptor input paths about 4.4 ps worse than the router, and the ECO gives those registers 3 ps more hold uncertainty to cover it.
- The engine is about 110,400 placed cells against the estimate of 118,000, with `ELEMENT_FIFO_DEPTH` at its maximum of 24 (run 001). The locked planned cell counts (44,000, 40,000 and 20,000) are ceilings that nothing approaches.
- The SRAM macros have typical-only timing views, so the figures on paths through them, and their power (3 mW each, as specified), are estimates.
- One mutant of the reduce survives (the reset value of `read_enable[0]`, which no input can reach); the bars are met.
- Synthesis warns of unknown values at the outputs of the black-box partitions at the top, and of the start values of the assertion-only flags that start the partitions' checks after the first reset. Neither reaches a netlist.
- The whole `make signoff` was not run in one go from a clean checkout in this form; the runs above were made level by level from builds of the commits named, with the partitions' A runs in a second checkout of `fad0d24`.

## Using it

The tools the project needs are the `signoff` command (the project's sign-off) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the lane through global placement, equivalence of that netlist with the RTL, `signoff run --early` at every level, and the project's floorplan check with its spoilt cases.

Other targets: `make final-all` builds every level to GDS and views, `make final LEVEL=spmv_lane` one level, and `make eco-all` the B-stepping ECO of every level on its A database (`eco/`, into `build/<level>_b`). `make signoff` rebuilds everything, runs the whole A sign-off at every level, the project's own checks (`make checks`: scan shift, reset, flat timing and targets) and the B stepping with its sign-off (`make signoff-b`, configurations `signoff/<level>_b.toml`). `make check-cases` shows each of the project's own checks failing on a spoilt input. `build/` holds every output and is not part of the repository.

The documents are in `doc/`: the specification, the interface manual (ports, descriptors, arithmetic and ordering rules), the design review table and the integration notes. `runs/` keeps the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the sign-off command's record check compares.
