# Sapphire-SPMV

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine for the ASAP7 kit at 800 MHz. It takes a matrix in a two-level blocked format (nonempty 512 x 512 blocks, rows coded as runs of contiguous nonzeros) on a 256-bit value stream and a 128-bit descriptor stream, multiplies four elements a cycle by a resident vector slice, and sends each finished 512-row block of y on a 256-bit result stream. It is built as four hardened lanes (`spmv_lane`), one hardened reduce partition (`spmv_reduce`) and a top (`spmv_top`), with 20 SRAM macros.

![spmv_top after routing](doc/images/spmv_top_final.png)

The picture shows the routed `spmv_top` of release 1.1 (run 020, commit `c4bd803`): the west strip with the ingress logic, two rows of two lanes, the reduce column on the east side, the narrow east strip, and the wires-only channels between them. It was drawn by `make final` (`build/spmv_top/reports/spmv_top_final.png`) and reduced with ImageMagick (`convert -resize 560x560 -colors 64`), as were the other pictures in `doc/images`: the routed lane and reduce, the B stepping's top (`spmv_top_b_final.png`, the same layout, since its ECO changed no cell) and the placed levels (`*_place.png`), all of run 020.

## Release 1.1

Release 1.1 is both steppings of every level, A and B, on smaller outlines, signed off by the release run 021: one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit `432a34f` with an empty build folder, which builds every level to GDS, runs the whole sign-off of each level in both steppings with the release bars, the project's own checks of both steppings (`make checks`, `make checks-b`) and the hand-off views (`make handoff`). It took 66 minutes and gave SIGNOFF PASS at `spmv_lane`, `spmv_reduce`, `spmv_top`, `spmv_lane_b`, `spmv_reduce_b` and `spmv_top_b`, with every own check passing, the `record` check comparing each level's figures with those of run 020 and passing, and the hand-off views of all six configurations collected (`runs/021-release-1.1.rst`). The commits after `432a34f` add only that run's record and documents. `signoff/pending` is empty. The RTL is that of release 1.0.1.

Release 1.1 differs from release 1.0.1 in its floorplans (DR-32 in `doc/design_review.rst`; `runs/018-trial-floorplans-at-70.rst`, `runs/019-floorplan-1.1.rst`):

- Both partitions are sized for 70% utilization after placement (56% before). The lane's four SRAMs stand in one row along its north edge, in pairs facing channels of rows 9.72 um wide, and its 780 edge pins stand below that row on M4 and M6. All four lanes stand in R0 on a 0.192 um grid, which puts both layers' pins on the top's tracks, with a row channel of 6.576 um.
- The reduce is sized with the 7% that its placement adds, and has M5 straps every 2.7 um over its register files, which the narrower reduce's core straps crossed only once a net (its drop had reached 0.82% against 0.8%).
- The top's east strip is 4.32 um, since it holds only the result ports' buffers. The west strip stays 15.12 um: narrower ones overflowed in global routing or detoured the command bus, which it carries to both lane rows.
- The top's supply bumps follow the new die (`scripts/bump_pattern.py`, checked against the routed die by `make check-bump-pattern`).
- The B ECO's hold margin is 5 ps in the reduce (3 ps before), where sign-off read a scan path 3.6 ps worse than the ECO.

Release 1.0.1 is commit `c65421e` (run 017 on `f3ba0ef`), and release 1.0 is commit `a8ad811` (run 014). Either is rebuilt from its commit with `make signoff`.

| Figure | Release 1.0.1 (run 016) | Release 1.1 (run 020) |
|---|---|---|
| Die area, `spmv_lane` | 9,950.8 um2 (107.136 x 92.88 um) | 8,006.2 um2 (95.04 x 84.24 um), -19.5% |
| Die area, `spmv_reduce` | 9,965.7 um2 (51.84 x 192.24 um) | 7,864.9 um2 (44.928 x 175.056 um), -21.1% |
| Die area, `spmv_top` (the engine) | 63,027.6 um2 (307.152 x 205.2 um, 1.497:1) | 51,063.1 um2 (271.728 x 187.92 um, 1.446:1), -19.0% |
| Die area, 32 engines | 2.017 mm2 | 1.634 mm2 (0.383 mm2 less) |
| Utilization after routing (lane, reduce) | 58.3%, 55.6% | 72.6%, 71.2% |
| Top's own rows (west strip, east strip, south margin) | 35.7%, 10.2%, 36.2% | 38.0%, 8.4%, 45.1% |
| Setup WNS at SS, A (lane, reduce, top) | +72.0, +63.5, +195.7 ps | +79.2, +101.8, +197.9 ps |
| Setup WNS at SS, B | +72.0, +63.5, +195.6 ps | +79.2, +101.7, +197.9 ps |
| Hold WNS, A (worst of SS and FF) | +5.8, +4.9, +7.0 ps | +4.9, +3.7, +6.2 ps |
| Hold WNS, B | +1.5, +0.7, +3.6 ps | +1.3, +2.1, +1.2 ps |
| Hold cells, share of cell area, A | 3.1%, 2.0%, 4.3% | 3.2%, 2.0%, 4.5% |
| Hold cells, share of cell area, B | 3.26%, 2.11%, 4.37% | 3.44%, 2.36%, 4.51% |
| B ECO: added, resized, Vt-swapped (share) | lane 79, 4, 0 (0.48%); reduce 63, 1, 0 (0.23%); top 29, 3, 0 (0.26%) | lane 146, 1, 0 (0.83%); reduce 288, 1, 0 (1.06%); top 0, 0, 0 |
| Static IR drop, worst rail (limit 0.8%, 0.8%, 2.2%) | 0.43%, 0.61%, 2.03% | 0.38%, 0.43%, 2.09% |
| Power, workload at TT | lane 29.14 mW, reduce 37.37 mW, engine 159.8 mW | lane 29.31 mW, reduce 37.68 mW, engine 160.3 mW |

## Targets and results

Every figure below comes from run 020: one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit `c4bd803` with an empty build folder, with SIGNOFF PASS at all six configurations and the project's own checks passing. Its figures are those in `runs/signoff.csv`, which the release run 021 compares (the `record` check, within 2%). The commits after `c4bd803` add documents, the run records and the recorded figures, and change no layout.

| Target | Specification | Measured (lane, reduce, top) | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), 35 ps uncertainty | WNS +79.2, +101.8, +197.9 ps (B: +79.2, +101.7, +197.9 ps) | 020 |
| Hold at SS and FF, A stepping | 5 ps uncertainty | worst +4.9, +3.7, +6.2 ps, at FF | 020 |
| Hold at SS and FF, B stepping | 10 ps uncertainty | worst +1.3, +2.1, +1.2 ps, at FF | 020 |
| Flat timing across the hierarchy | no negative slack, both modes | A: setup +78.7 ps at SS, hold +12.4 ps at SS and +3.7 ps at FF; B: +78.7, +7.5 and +1.2 ps; worst boundary hold at FF +16.4 ps (A) and +11.4 ps (B) | 020 (own check) |
| Signal transition | 150 ps (A), 100 ps (B) | 88.0, 90.7, 89.6 ps at SS, the same in A and B | 020 |
| Clock transition | 80 ps at SS | 50.3, 47.5, 55.1 ps at SS, the same in B (`make clock-slew`, from each sign-off run); sign-off's clock check holds clock pins to 60 ps at TT: 37.0, 35.8, 39.6 ps | 020 |
| Peak rate | 4 elements a cycle, no bubble within blocks | `run_throughput_pct` 100 | 020 (bench) |
| Size | about 118,000 placed cells | 110,021 placed (4 x 17,629 + 27,257 + 12,248); 76,847 synthesized (4 x 11,741 + 22,950 + 6,933) | 020 |
| Utilization | 70% in every partition (56% up to release 1.0.1); cores sized for 70% after placement, routed figure held from 68% to 78% | 72.6%, 71.2% after routing (70.7%, 68.8% after placement); the top's own rows 38.0% (west strip), 8.4% (east strip), 45.1% (south margin) | 020 (own check) |
| Outline | at most the freeze's die: 9,951, 9,966 and 63,028 um2; top about 1.5:1 | 8,006.2, 7,864.9 and 51,063.1 um2; top 271.728 x 187.92 um, 1.446:1 | 020 (`goals`) |
| Channels | at most 10 um | 6.48 um between the columns and 6.58 um between the lane rows, free of cells, in both steppings | 020 (own check) |
| SLVT share | at most 28% of cells | 2.9%, 3.1%, 4.2% (B: 2.86%, 3.10%, 4.21%) | 020 |
| Static IR drop | 0.8% per partition, 2.2% at the top | 0.38%, 0.43%, 2.09% (the top's 2.03% on VSS) | 020 |
| Hold buffers | under 8% of cell area | A: 3.2%, 2.0%, 4.5%; B: 3.44%, 2.36%, 4.51% | 020 |
| B ECO changes | at most 4% of instances | added 146, 288, 0; resized 1, 1, 0; Vt-swapped 0, 0, 0 (0.83%, 1.06%, 0%) | 020 |
| Power, workload at TT | SRAMs 3 mW each, as specified | 29.31, 37.68 mW; the engine 160.3 mW | 020 |
| Coverage | 90% of lines and branches | 100% at every level | 020 |
| Mutants | 85% of 30, 70% of 20 in control | 100% / 100% (lane, with its own testbench), 96.7% / 100% (reduce), 100% / 100% (top); at the release, with the top-level testbench alone, 96.7% / 85.0% (lane) | 020, 021 |
| DRC, LVS, router violations | none | none at every level | 020 |

The SRAM paths, as `make sram-timing-all` reports them on sign-off's parasitics in run 020. They rest on the SRAMs' typical-only views, with 10% on their delays and on their setup and hold times, and are estimates.

| Path into or out of the SRAMs | Lane A | Lane B | Reduce A | Reduce B |
|---|---|---|---|---|
| Write (ends at an SRAM pin), worst setup at SS | +961.4 ps | +959.7 ps | +762.5 ps | +762.4 ps |
| Write, worst setup at FF | +1,055.9 ps | +1,055.3 ps | +933.7 ps | +933.6 ps |
| Write, worst hold at SS | +65.7 ps | +61.2 ps | +60.9 ps | +56.8 ps |
| Write, worst hold at FF | +5.6 ps | +1.9 ps | +7.1 ps | +3.9 ps |
| Read, worst setup at SS | +869.3 ps | +869.3 ps | +816.1 ps | +816.1 ps |
| Read, worst hold at FF | +171.4 ps | +166.4 ps | +162.9 ps | +157.9 ps |

The B-stepping ECO's changes at each level, from `eco/count_changes.py` in run 020, against 4% of the level's instances in A (the same table as in the specification):

| Level | Instances | 4% | Added | Resized | Vt-swapped | Share |
|---|---|---|---|---|---|---|
| `spmv_lane` | 17,633 | 705 | 146 | 1 | 0 | 0.83% |
| `spmv_reduce` | 27,261 | 1,090 | 288 | 1 | 0 | 1.06% |
| `spmv_top` | 12,253 | 490 | 0 | 0 | 0 | 0% |

The top's ECO changed nothing: with 10 ps of uncertainty its worst hold read +3.1 ps in the ECO's own timing, which meets the ECO's margin of 3 ps, and sign-off read +1.2 ps.

## Status

Signed off in both steppings, each level by SIGNOFF PASS in a whole run of the sign-off command: `spmv_lane`, `spmv_reduce` and `spmv_top`, and the B stepping, an ECO on those frozen databases, `spmv_lane_b`, `spmv_reduce_b` and `spmv_top_b` (configurations `signoff/<level>_b.toml`). Each B configuration binds the B stepping's own bars (`signoff/b_stepping.limits.toml`, 10 ps of hold uncertainty and 100 ps of signal transition), shown by two faults of `spmv_lane_b` that the `sdc` check catches. The project's own checks passed on the same layouts in both steppings: scan shift through all twelve chains, the four-state reset simulation, flat timing across the hierarchy on sign-off's parasitics, the floorplan of the routed top, the top's bumps against its die and, in A, the targets. `signoff/pending` is empty.

The RTL changed after the freeze of `d2d810b` for one case of the second plan review (DR-11 in `doc/design_review.rst`): `rst_n` is synchronized at both edges, and the stream handshakes are gated by the reset register, so that they change only after clock edges. It has not changed since release 1.0.

Left open, and where it is written down:

- The partitions are at 72.6% (lane) and 71.2% (reduce) after routing and 70.7% and 68.8% after placement, for the target of 70%. The lane's width is set by its cells at 70% (its row of four SRAMs with two channels of rows needs 90.64 of its 92.88 um), and its height by the 780 edge pins below that row. The top is 1.446:1, against about 1.5:1, because the lanes are 1.13:1 (`doc/specification.rst`, Region sizes).
- The top's west strip stays 15.12 um: at 10.8 um global routing overflowed beside `u_lane2` and at 12.96 um the command bus detoured to 173 ps of transition (run 019). Widths between, or another order of the stream pins, were not tried. The east strip of 4.32 um is 8.4% full and was not narrowed further.
- The top's static drop is 2.09% of its 2.2% share at the bump pattern that `scripts/bump_pattern.py` writes (13 bump columns on the smaller die, against 14 before), so the chip keeps 0.48% of the 3% for its own grid.
- Hold slack is small: +3.7 ps in the reduce in A, and +1.3, +2.1 and +1.2 ps in B (lane, reduce, top), and flat B hold at FF is +1.2 ps. The B ECO repairs against its own extraction: the reduce needed a margin of 5 ps there, since sign-off read a scan path between two gated clock branches 3.6 ps worse (run 019), while the lane and the top keep 3 ps. Reading sign-off's parasitics in the ECO would close that gap at its cause and was not done.
- The levels' mean clock arrivals lie 17.3 ps apart at FF (9.9 ps in release 1.0.1), against the 30 ps that the targets check allows; at 30 ps the worst boundary hold path at FF would sit at about 0 ps in A and miss by about 5 ps in B (the 'at 30' column of `boundary_func.txt`). Boundary hold therefore rests on the flat check in `make signoff` (DR-23), which passed with +16.4 ps (A) and +11.4 ps (B).
- At a release only the top-level testbench counts, and four mutants of the lane survive on it: `cmd_out_row[7]` and `cmd_out_last` inverted, whose inversion is undone by the next lane in the chain, `prod_fwd_valid` inverted, which no instance's output drives, and the slot clock gate's enable stuck at 1, since every use of the copied fields is qualified by a slot bit. No input at the engine's ports can tell any of them from the design; the lane's own testbench (`tb/spmv_lane_tb.sv`) catches all four outside a release, and the bars are met either way.
- Most of the top's hold cells (939 of 965) sit behind the stream inputs, whose budgets count from the early clock arrival at the reference register while the capture registers are judged at their late arrival (run 013; counted again on the layout of run 020 with `make hold-groups`).
- The partitions' insertion delay, which the top's tree balances against, is read from their slow Liberty views by the clock-tree script, since the timer gives no figure for it per instance.
- The engine is about 110,000 placed cells against the estimate of 118,000, with `ELEMENT_FIFO_DEPTH` at its maximum of 24 (runs 001 and 020). The specification's planned cell counts (44,000, 40,000 and 20,000) are ceilings that nothing approaches.
- The SRAM macros have typical-only timing views, so the figures on paths through them, and their power (3 mW each, as specified), are estimates. The lane's B write hold at FF is +1.9 ps on that estimate.
- One mutant of the reduce survives (the reset value of `read_enable[0]`, which no input can reach); the bars are met.
- Synthesis warns of unknown values at the outputs of the black-box partitions at the top, and of the start values of the assertion-only flags that start the partitions' checks after the first reset. Neither reaches a netlist.

## Using it

The tools the project needs are the `signoff` command (the project's sign-off) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the lane through global placement, equivalence of that netlist with the RTL, `signoff run --early` at every level, and the project's floorplan check with its spoilt cases.

Other targets: `make final-all` builds every level to GDS and views, `make final LEVEL=spmv_lane` one level, and `make eco-all` the B-stepping ECO of every level on its A database (`eco/`, into `build/<level>_b`). `make signoff` rebuilds everything and runs the whole sign-off of every level in both steppings (configurations `signoff/<level>.toml` and `signoff/<level>_b.toml`), each run as soon as what it reads is there, then the project's own checks of each stepping (`make checks` and `make checks-b`: scan shift, reset, flat timing, the routed top's floorplan, the top's supply bumps against its die, the timing of `scan_en`, and in A the targets), `make handoff`, which collects the hand-off views of every level in both steppings into `build/handoff/` (`doc/integration.rst`), and two reports: sign-off's worst clock pin slew per corner (`make clock-slew`) and the SRAM paths (`make sram-timing-all`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars. Flat timing reads the parasitics of the sign-off runs (`build/signoff/<configuration>/parasitics`) and writes the worst 20 paths through a partition pin at each corner, with the levels' mean clock arrivals, to `boundary_<mode>.txt`. `make hold-groups LEVEL=spmv_top` counts a level's hold cells by path group. `make check-cases` shows each of the project's own checks failing on a spoilt input. `build/` holds every output and is not part of the repository.

The documents are in `doc/`: the specification, the interface manual (ports, descriptors, arithmetic and ordering rules), the design review table and the integration notes. `runs/` keeps the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the sign-off command's record check compares.
