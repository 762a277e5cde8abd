# Sapphire-SPMV

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine for the ASAP7 kit at 800 MHz. It takes a matrix in a two-level blocked format (nonempty 512 x 512 blocks, rows coded as runs of contiguous nonzeros) on a 256-bit value stream and a 128-bit descriptor stream, multiplies four elements a cycle by a resident vector slice, and sends each finished 512-row block of y on a 256-bit result stream. It is built as four hardened lanes (`spmv_lane`), one hardened reduce partition (`spmv_reduce`) and a top (`spmv_top`), with 20 SRAM macros.

![spmv_top after routing](doc/images/spmv_top_final.png)

The picture shows the routed `spmv_top` of run 012: the west strip with the ingress logic, two rows of two lanes, the reduce column on the east side, and the wires-only channels between them. It was drawn by `make final` (`build/spmv_top/reports/spmv_top_final.png`) and reduced with ImageMagick (`convert -resize 560x560 -colors 64`), as were the lane's and the reduce's pictures in `doc/images`.

## Targets and results

Every figure below comes from run 012: one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit `b42323d` with an empty build folder, which built every level to GDS, ran the whole A sign-off of each level, the project's own checks (`make checks`), the B-stepping ECO (`make eco-all`, with `eco/count_changes.py`) and the whole B sign-off of each level.

| Target | Specification | Measured (lane, reduce, top) | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), 35 ps uncertainty | WNS +75.9, +78.7, +169.0 ps | 012 |
| Hold at SS and FF, A stepping | 5 ps uncertainty | worst +5.4, +6.5, +5.6 ps, at FF | 012 |
| Hold at SS and FF, B stepping | 10 ps uncertainty | worst +1.3, +1.6, +1.3 ps, at FF | 012 |
| Signal transition | 150 ps (A), 100 ps (B) | A: 87.9, 90.8, 99.3 ps at SS (the top's at a lane input, whose limit there is 122 ps); B: 87.9, 90.8, 91.0 ps | 012 |
| Clock transition | 80 ps; sign-off's clock check holds clock pins to 60 ps at TT | 37.3, 29.2, 44.6 ps at TT | 012 |
| Peak rate | 4 elements a cycle, no bubble within blocks | `run_throughput_pct` 100 | 012 (bench) |
| Size | about 118,000 placed cells | 110,234 placed (4 x 17,448 + 27,335 + 13,107); 76,850 synthesized (4 x 11,741 + 22,950 + 6,936) | 012 |
| Utilization | 56% in every partition | 58.5%, 56.0% | 012 (own check) |
| Top outline | about 1.5:1 | 307.2 x 205.2 um, 1.497:1 | 004, 012 |
| Channels | at most 10 um | 6.48 um, under hard placement blockages | 004 |
| SLVT share | at most 28% of cells | 3.1%, 2.0%, 3.3% (B: 3.13%, 1.98%, 3.30%) | 012 |
| Static IR drop | 0.8% per partition, 2.2% at the top | 0.55%, 0.61%, 2.03% (VDD; 0.54%, 0.61%, 1.91% on VSS) | 012 |
| Hold buffers | under 8% of cell area | A: 3.6%, 1.6%, 7.7%; B: 3.71%, 1.73%, 7.79% | 012 |
| B ECO changes | at most 4% of instances | 65 (0.37%), 83 (0.30%), 47 (0.36%) cells added or resized | 012 |
| Coverage | 90% of lines and branches | 100% at every level | 012 |
| Mutants | 85% of 30, 70% of 20 in control | 100% / 100% (lane), 96.7% / 100% (reduce), 100% / 100% (top) | 012 |
| DRC, LVS, router violations | none | none at every level | 012 |

## Status

Signed off in both steppings, each level by SIGNOFF PASS in a whole run of the sign-off command, all in run 012: one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of `b42323d` with an empty build folder. The A stepping: `spmv_lane`, `spmv_reduce` and `spmv_top`. The B stepping, an ECO on those frozen databases: `spmv_lane_b`, `spmv_reduce_b` and `spmv_top_b` (configurations `signoff/<level>_b.toml`), with the equivalence of each B netlist to the frozen A netlist proved and the frozen parts checked. The project's own checks (`make checks`: scan shift through all twelve chains, the four-state reset simulation, flat timing across the hierarchy, and the targets) passed in the same run, on the same layouts. `signoff/pending` is empty. The run wrote its figures to `runs/signoff.csv` (`--record`), so its `record` check wrote rather than compared. A rebuild of `65b22aa` in another fresh clone gave the same DEF and GDS files at every level, and its whole A sign-off of each level compared the figures and gave SIGNOFF PASS again (run 012); the B levels were not run again on that rebuild. The commits after `b42323d` change documents and run records only.

Run 012 also changed the flow (`bdf7ac8`): the constraints are read again once wires are known, as sign-off reads them, which explained most of the gap between the router's and sign-off's hold at the top's inputs and gave new layouts at every level (`runs/012-constraints-on-wires-and-whole-run.rst`).

The RTL changed after the freeze of `d2d810b` for one case of the second plan review (DR-11 in `doc/design_review.rst`): `rst_n` is now synchronized at both edges, and the stream handshakes are gated by the reset register, so that they change only after clock edges. The other three cases of that review (DR-12 to DR-14) held on the design as it was and got directed tests.

Left open, and where it is written down:

- Hold slack in the B stepping is small: +1.3, +1.6 and +1.3 ps at FF (lane, reduce, top). The layout tool's extraction leaves out the resistance of the vias, which sign-off's extraction adds, so the router reads hold about 1.4 ps better than sign-off on every path, and about 1 ps more at inputs, whose budgets it takes for both corners at once. The ECO's margin of 3 ps and 3 ps more behind the top's stream inputs cover it (run 012).
- The top's hold cells take 7.7% of its cell area in A and 7.79% in B, against the 8% allowed. They rose from 1,736 to 2,048 with run 012, which reads the input budgets as sign-off does and gave the top a new placement and clock tree; the registers behind the stream inputs sit behind clock gates, later than the register that the budgets count from.
- The engine is about 110,200 placed cells against the estimate of 118,000, with `ELEMENT_FIFO_DEPTH` at its maximum of 24 (runs 001 and 012). The specification's planned cell counts (44,000, 40,000 and 20,000) are ceilings that nothing approaches.
- The SRAM macros have typical-only timing views, so the figures on paths through them, and their power (3 mW each, as specified), are estimates.
- One mutant of the reduce survives (the reset value of `read_enable[0]`, which no input can reach); the bars are met.
- Synthesis warns of unknown values at the outputs of the black-box partitions at the top, and of the start values of the assertion-only flags that start the partitions' checks after the first reset. Neither reaches a netlist.

## Using it

The tools the project needs are the `signoff` command (the project's sign-off) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the lane through global placement, equivalence of that netlist with the RTL, `signoff run --early` at every level, and the project's floorplan check with its spoilt cases.

Other targets: `make final-all` builds every level to GDS and views, `make final LEVEL=spmv_lane` one level, and `make eco-all` the B-stepping ECO of every level on its A database (`eco/`, into `build/<level>_b`). `make signoff` rebuilds everything, runs the whole A sign-off at every level, the project's own checks (`make checks`: scan shift, reset, flat timing and targets) and the B stepping with its sign-off (`make signoff-b`, configurations `signoff/<level>_b.toml`). `make check-cases` shows each of the project's own checks failing on a spoilt input. `build/` holds every output and is not part of the repository.

The documents are in `doc/`: the specification, the interface manual (ports, descriptors, arithmetic and ordering rules), the design review table and the integration notes. `runs/` keeps the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the sign-off command's record check compares.
