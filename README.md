# Sapphire-SPMV

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine for the ASAP7 kit at 800 MHz. It takes a matrix in a two-level blocked format (nonempty 512 x 512 blocks, rows coded as runs of contiguous nonzeros) on a 256-bit value stream and a 128-bit descriptor stream, multiplies four elements a cycle by a resident vector slice, and sends each finished 512-row block of y on a 256-bit result stream. It is built as four hardened lanes (`spmv_lane`), one hardened reduce partition (`spmv_reduce`) and a top (`spmv_top`), with 20 SRAM macros.

![spmv_top after routing](doc/images/spmv_top_final.png)

The picture shows the routed `spmv_top` of run 013 (commit `400c370`): the west strip with the ingress logic, two rows of two lanes, the reduce column on the east side, and the wires-only channels between them. It was drawn by `make final` (`build/spmv_top/reports/spmv_top_final.png`) and reduced with ImageMagick (`convert -resize 560x560 -colors 64`), as were the other pictures in `doc/images` (`spmv_top_b_final.png` is the B stepping's top).

## Release 1.0

Release 1.0 is both steppings of every level, A and B, signed off by the release run 014: one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder, which builds every level to GDS, runs the whole A sign-off of each level with the release bars, the project's own checks (`make checks`), the B-stepping ECO (`make eco-all`) and the whole B sign-off of each level, and collects the hand-off views (`make handoff`). Run 014 ran on commit `aea4c0e` in a fresh clone with an empty build folder, in 111 minutes, and gave SIGNOFF PASS at `spmv_lane`, `spmv_reduce`, `spmv_top`, `spmv_lane_b`, `spmv_reduce_b` and `spmv_top_b`, with the project's own checks passing, the `record` check comparing each level's figures with those of run 013 and passing, and the hand-off views of all six configurations collected (`runs/014-release-1.0.rst`). The commit that carries this README adds only that run's record and documents to `aea4c0e`, on which CI passed. `signoff/pending` is empty.

## Targets and results

Every figure below comes from run 013: one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit `400c370` with an empty build folder, with SIGNOFF PASS at all six configurations and the project's own checks passing. Its figures are those in `runs/signoff.csv`, which the release run 014 compares (the `record` check, within 2%). The commits after `400c370` change the testbench (a directed product in `+test=fp_special`, outside the recorded workload run) and documents only.

| Target | Specification | Measured (lane, reduce, top) | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), 35 ps uncertainty | WNS +75.9, +78.7, +181.7 ps (B: +75.9, +78.7, +182.5 ps) | 013 |
| Hold at SS and FF, A stepping | 5 ps uncertainty | worst +5.4, +6.5, +4.6 ps, at FF | 013 |
| Hold at SS and FF, B stepping | 10 ps uncertainty | worst +1.3, +1.6, +1.2 ps, at FF | 013 |
| Signal transition | 150 ps (A), 100 ps (B) | A: 87.9, 90.8, 97.8 ps at SS (the top's at a lane input, whose limit there is 122 ps); B: 87.9, 90.8, 93.3 ps | 013 |
| Clock transition | 80 ps; sign-off's clock check holds clock pins to 60 ps at TT | 37.3, 29.2, 35.2 ps at TT | 013 |
| Peak rate | 4 elements a cycle, no bubble within blocks | `run_throughput_pct` 100 | 013 (bench) |
| Size | about 118,000 placed cells | 109,630 placed (4 x 17,448 + 27,335 + 12,503); 76,850 synthesized (4 x 11,741 + 22,950 + 6,936) | 013 |
| Utilization | 56% in every partition | 58.5%, 56.0%; the top's own rows 35.4% (west strip), 10.0% (east strip), 37.1% (south margin) | 013 (own check) |
| Outline | the freeze's die: 9,951, 9,966 and 63,028 um2; top about 1.5:1 | 9,950.8, 9,965.7 and 63,027.6 um2; top 307.152 x 205.2 um, 1.497:1 | 013 (`goals`) |
| Channels | at most 10 um | 6.48 um, under hard placement blockages | 004 |
| SLVT share | at most 28% of cells | 3.1%, 2.0%, 2.6% (B: 3.13%, 1.98%, 2.63%) | 013 |
| Static IR drop | 0.8% per partition, 2.2% at the top | 0.55%, 0.61%, 2.03% (VDD; 0.54%, 0.61%, 1.91% on VSS) | 013 |
| Hold buffers | under 8% of cell area | A: 3.6%, 1.6%, 3.8%; B: 3.71%, 1.73%, 3.83% | 013 |
| B ECO changes | at most 4% of instances | added 65, 83, 22; resized 0, 0, 2; Vt-swapped 0, 0, 0 (0.37%, 0.30%, 0.19%) | 013 |
| Power, workload at TT | SRAMs 3 mW each, as specified | 29.14, 37.93 mW; the engine 160.3 mW | 013 |
| Coverage | 90% of lines and branches | 100% at every level | 013 |
| Mutants | 85% of 30, 70% of 20 in control | 100% / 100% (lane, with its own testbench), 96.7% / 100% (reduce), 100% / 100% (top); at the release, with the top-level testbench alone, 96.7% / 85.0% (lane) | 013, 014 |
| DRC, LVS, router violations | none | none at every level | 013 |

The B-stepping ECO's changes at each level, from `eco/count_changes.py` in run 013, against 4% of the level's instances in A:

| Level | Instances | 4% | Added | Resized | Vt-swapped | Share |
|---|---|---|---|---|---|---|
| `spmv_lane` | 17,452 | 698 | 65 | 0 | 0 | 0.37% |
| `spmv_reduce` | 27,339 | 1,093 | 83 | 0 | 0 | 0.30% |
| `spmv_top` | 12,508 | 500 | 22 | 2 | 0 | 0.19% |

## Status

Signed off in both steppings, each level by SIGNOFF PASS in a whole run of the sign-off command: `spmv_lane`, `spmv_reduce` and `spmv_top`, and the B stepping, an ECO on those frozen databases, `spmv_lane_b`, `spmv_reduce_b` and `spmv_top_b` (configurations `signoff/<level>_b.toml`). Each B configuration binds the B stepping's own bars (`signoff/b_stepping.limits.toml`, 10 ps of hold uncertainty and 100 ps of signal transition), shown by two faults of `spmv_lane_b` that the `sdc` check catches. The project's own checks passed on the same layouts: scan shift through all twelve chains, the four-state reset simulation, flat timing across the hierarchy, and the targets. `signoff/pending` is empty.

Run 013 changed the top (`runs/013-top-hold-cells-and-b-bars.rst`): its scan chains take each clock gate's flip-flops in a row, which took the top's hold cells from 7.7% to 3.8% of its cell area, a long gated clock net gets buffers, and the partitions' chain ends are routed at double spacing. The partitions' layouts did not change.

The RTL changed after the freeze of `d2d810b` for one case of the second plan review (DR-11 in `doc/design_review.rst`): `rst_n` is synchronized at both edges, and the stream handshakes are gated by the reset register, so that they change only after clock edges.

Left open, and where it is written down:

- At a release only the top-level testbench counts, and four mutants of the lane survive on it: `cmd_out_row[7]` and `cmd_out_last` inverted, whose inversion is undone by the next lane in the chain, `prod_fwd_valid` inverted, which no instance's output drives, and the slot clock gate's enable stuck at 1, since every use of the copied fields is qualified by a slot bit. No input at the engine's ports can tell any of them from the design; the lane's own testbench (`tb/spmv_lane_tb.sv`) catches all four outside a release, and the bars are met either way.
- Hold slack is small: +4.6 ps at the top in A, and +1.3, +1.6 and +1.2 ps in B (lane, reduce, top). The router reads hold about 1.4 ps better than sign-off on every path, since its extraction leaves out the resistance of the vias, and the flow's and the ECO's margins cover it.
- Most of the top's hold cells (841 of 904) sit behind the stream inputs, whose budgets count from the early clock arrival at the reference register while the capture registers are judged at their late arrival. Clocking those registers earlier moved the cells to the paths behind them (run 013).
- The engine is about 109,600 placed cells against the estimate of 118,000, with `ELEMENT_FIFO_DEPTH` at its maximum of 24 (runs 001 and 013). The specification's planned cell counts (44,000, 40,000 and 20,000) are ceilings that nothing approaches.
- The SRAM macros have typical-only timing views, so the figures on paths through them, and their power (3 mW each, as specified), are estimates.
- One mutant of the reduce survives (the reset value of `read_enable[0]`, which no input can reach); the bars are met.
- Synthesis warns of unknown values at the outputs of the black-box partitions at the top, and of the start values of the assertion-only flags that start the partitions' checks after the first reset. Neither reaches a netlist.

## Using it

The tools the project needs are the `signoff` command (the project's sign-off) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the lane through global placement, equivalence of that netlist with the RTL, `signoff run --early` at every level, and the project's floorplan check with its spoilt cases.

Other targets: `make final-all` builds every level to GDS and views, `make final LEVEL=spmv_lane` one level, and `make eco-all` the B-stepping ECO of every level on its A database (`eco/`, into `build/<level>_b`). `make signoff` rebuilds everything, runs the whole A sign-off at every level (the partitions side by side, then the top), the project's own checks (`make checks`: scan shift, reset, flat timing, the floorplan of the routed top and targets), the B stepping with its sign-off (`make signoff-b`, configurations `signoff/<level>_b.toml`) and `make handoff`, which collects the hand-off views of every level in both steppings into `build/handoff/` (`doc/integration.rst`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars. `make checks-b` runs scan shift, reset, flat timing and the floorplan check on the B stepping's netlists and top (into `build/checks/b`), after its sign-off. Flat timing reads the parasitics of the sign-off runs (`build/signoff/<configuration>/parasitics`, each corner's file with that corner) and writes the worst 20 paths through a partition pin at each corner, with the levels' mean clock arrivals, to `boundary_<mode>.txt`. `make hold-groups LEVEL=spmv_top` counts a level's hold cells by path group. `make check-cases` shows each of the project's own checks failing on a spoilt input. `build/` holds every output and is not part of the repository.

The documents are in `doc/`: the specification, the interface manual (ports, descriptors, arithmetic and ordering rules), the design review table and the integration notes. `runs/` keeps the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the sign-off command's record check compares.
