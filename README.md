# Sapphire-SPMV

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine for the ASAP7 kit at 800 MHz. It takes a matrix in a two-level blocked format (nonempty 512 x 512 blocks, rows coded as runs of contiguous nonzeros) on a 256-bit value stream and a 128-bit descriptor stream, multiplies four elements a cycle by a resident vector slice, and sends each finished 512-row block of y on a 256-bit result stream. It is built as four hardened lanes (`spmv_lane`), one hardened reduce partition (`spmv_reduce`) and a top (`spmv_top`), with 20 SRAM macros.

![spmv_top after routing](doc/images/spmv_top_final.png)

The picture shows the routed `spmv_top` of run 016 (commit `51bc673`): the west strip with the ingress logic, two rows of two lanes, the reduce column on the east side, and the wires-only channels between them. It was drawn by `make final` (`build/spmv_top/reports/spmv_top_final.png`) and reduced with ImageMagick (`convert -resize 560x560 -colors 64`), as were the other final pictures in `doc/images` (`spmv_top_b_final.png` is the B stepping's top). The placement pictures there are of run 002.

## Release 1.0.1

Release 1.0.1 is both steppings of every level, A and B, signed off by the release run 017: one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit `f3ba0ef` with an empty build folder, which builds every level to GDS, runs the whole sign-off of each level in both steppings with the release bars, the project's own checks of both steppings (`make checks`, `make checks-b`) and the hand-off views (`make handoff`). It took 70 minutes and gave SIGNOFF PASS at `spmv_lane`, `spmv_reduce`, `spmv_top`, `spmv_lane_b`, `spmv_reduce_b` and `spmv_top_b`, with every own check passing, the `record` check comparing each level's figures with those of run 016 and passing, and the hand-off views of all six configurations collected (`runs/017-release-1.0.1.rst`). The commits after `f3ba0ef` add only that run's record, documents, and the removal of the opening docstring of `scripts/handoff.py`. `signoff/pending` is empty.

Release 1.0 is commit `a8ad811` (run 014). Release 1.0.1 differs from it in these points, each a row of `doc/design_review.rst` (DR-22 to DR-31):

- The B netlists are timed flat (func and shift, setup at SS, hold at SS and FF), shifted through all twelve chains and reset in four states, with the B constraints (`make checks-b`), and flat timing of both steppings reads the parasitics of each level's sign-off run. It lists the worst 20 boundary paths with the levels' mean clock arrivals.
- `scan_en` has a budget in both modes, so the flow's repair now meets its hold at the flip-flops' SE pins, which missed by up to 55 ps in release 1.0 with the scan inputs' budget. A check of its own times it (`make check-scan-enable`).
- The hand-off has `shift` Liberty views at three corners beside the `func` views, at every level and in both steppings, named by mode.
- The SRAMs' own setup and hold times take the same 10% as their delays, and the specification derives the SRAM clock lead. With that margin the B databases of release 1.0 missed hold at SRAM data pins by up to 1.8 ps (run 015). `make sram-timing-all` reports the SRAM paths as estimates.
- The floorplan check runs on the routed top in both steppings.
- `flow/cts.tcl` and `flow/scan.tcl` were rewritten as tool commands in labelled steps, with equal DEF hashes at every level, and the stamps now hash `common.sdc`, whose edits used to re-run nothing.
- The layouts of every level changed through the constraints above. Their figures are those of run 016 below.

## Targets and results

Every figure below comes from run 016: one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit `51bc673` with an empty build folder, with SIGNOFF PASS at all six configurations and the project's own checks passing. Its figures are those in `runs/signoff.csv`, which the release run 017 compares (the `record` check, within 2%). The commits after `51bc673` add the `scan_en` check (run on the layouts of run 016 and in run 017) and documents, and change no layout.

| Target | Specification | Measured (lane, reduce, top) | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), 35 ps uncertainty | WNS +72.0, +63.5, +195.7 ps (B: +72.0, +63.5, +195.6 ps) | 016 |
| Hold at SS and FF, A stepping | 5 ps uncertainty | worst +5.8, +4.9, +7.0 ps, at FF | 016 |
| Hold at SS and FF, B stepping | 10 ps uncertainty | worst +1.5, +0.7, +3.6 ps, at FF | 016 |
| Flat timing across the hierarchy | no negative slack, both modes | A: setup +62.3 ps at SS, hold +13.8 ps at SS and +4.9 ps at FF; B: +62.3, +10.2 and +0.7 ps; worst boundary hold at FF +15.7 ps (A) and +10.7 ps (B) | 016 (own check) |
| Signal transition | 150 ps (A), 100 ps (B) | 92.1, 92.9, 98.1 ps at SS in A (the top's at a lane input, whose limit there is 121 ps); 92.1, 92.9, 88.4 ps in B | 016 |
| Clock transition | 80 ps at SS | 47.8, 56.0, 57.4 ps at SS, the same in B (`make clock-slew`, from each sign-off run); sign-off's clock check holds clock pins to 60 ps at TT: 37.9, 39.5, 39.7 ps | 016 |
| Peak rate | 4 elements a cycle, no bubble within blocks | `run_throughput_pct` 100 | 016 (bench) |
| Size | about 118,000 placed cells | 108,386 placed (4 x 17,224 + 27,371 + 12,119); 76,859 synthesized (4 x 11,741 + 22,950 + 6,945) | 016 |
| Utilization | 56% in every partition | 58.3%, 55.6%; the top's own rows 35.7% (west strip), 10.2% (east strip), 36.2% (south margin) | 016 (own check) |
| Outline | the freeze's die: 9,951, 9,966 and 63,028 um2; top about 1.5:1 | 9,950.8, 9,965.7 and 63,027.6 um2; top 307.152 x 205.2 um, 1.497:1 | 016 (`goals`) |
| Channels | at most 10 um | 6.46 to 6.48 um, free of cells, in both steppings | 016 (own check) |
| SLVT share | at most 28% of cells | 3.1%, 3.6%, 4.1% (B: 3.04%, 3.63%, 4.14%) | 016 |
| Static IR drop | 0.8% per partition, 2.2% at the top | 0.43%, 0.61%, 2.03% (the top's 1.91% on VSS) | 016 |
| Hold buffers | under 8% of cell area | A: 3.1%, 2.0%, 4.3%; B: 3.26%, 2.11%, 4.37% | 016 |
| B ECO changes | at most 4% of instances | added 79, 63, 29; resized 4, 1, 3; Vt-swapped 0, 0, 0 (0.48%, 0.23%, 0.26%) | 016 |
| Power, workload at TT | SRAMs 3 mW each, as specified | 29.14, 37.37 mW; the engine 159.8 mW | 016 |
| Coverage | 90% of lines and branches | 100% at every level | 016 |
| Mutants | 85% of 30, 70% of 20 in control | 100% / 100% (lane, with its own testbench), 96.7% / 100% (reduce), 100% / 100% (top); at the release, with the top-level testbench alone, 96.7% / 85.0% (lane) | 016, 017 |
| DRC, LVS, router violations | none | none at every level | 016 |

The SRAM paths, as `make sram-timing-all` reports them on sign-off's parasitics in run 016. They rest on the SRAMs' typical-only views, with 10% on their delays and on their setup and hold times, and are estimates.

| Path into or out of the SRAMs | Lane A | Lane B | Reduce A | Reduce B |
|---|---|---|---|---|
| Write (ends at an SRAM pin), worst setup at SS | +946.6 ps | +946.6 ps | +761.6 ps | +761.6 ps |
| Write, worst setup at FF | +1,044.9 ps | +1,044.9 ps | +936.7 ps | +936.7 ps |
| Write, worst hold at SS | +59.5 ps | +58.3 ps | +56.2 ps | +52.6 ps |
| Write, worst hold at FF | +5.8 ps | +1.5 ps | +7.0 ps | +2.2 ps |
| Read, worst setup at SS | +844.3 ps | +844.3 ps | +849.7 ps | +849.6 ps |
| Read, worst hold at FF | +182.7 ps | +177.7 ps | +164.3 ps | +159.3 ps |

The B-stepping ECO's changes at each level, from `eco/count_changes.py` in run 016, against 4% of the level's instances in A (the same table as in the specification):

| Level | Instances | 4% | Added | Resized | Vt-swapped | Share |
|---|---|---|---|---|---|---|
| `spmv_lane` | 17,228 | 689 | 79 | 4 | 0 | 0.48% |
| `spmv_reduce` | 27,375 | 1,095 | 63 | 1 | 0 | 0.23% |
| `spmv_top` | 12,124 | 484 | 29 | 3 | 0 | 0.26% |

## Status

Signed off in both steppings, each level by SIGNOFF PASS in a whole run of the sign-off command: `spmv_lane`, `spmv_reduce` and `spmv_top`, and the B stepping, an ECO on those frozen databases, `spmv_lane_b`, `spmv_reduce_b` and `spmv_top_b` (configurations `signoff/<level>_b.toml`). Each B configuration binds the B stepping's own bars (`signoff/b_stepping.limits.toml`, 10 ps of hold uncertainty and 100 ps of signal transition), shown by two faults of `spmv_lane_b` that the `sdc` check catches. The project's own checks passed on the same layouts in both steppings: scan shift through all twelve chains, the four-state reset simulation, flat timing across the hierarchy on sign-off's parasitics, the floorplan of the routed top and, in A, the targets. `signoff/pending` is empty.

The RTL changed after the freeze of `d2d810b` for one case of the second plan review (DR-11 in `doc/design_review.rst`): `rst_n` is synchronized at both edges, and the stream handshakes are gated by the reset register, so that they change only after clock edges. It has not changed since release 1.0.

Left open, and where it is written down:

- Hold slack is small: +4.9 ps in the reduce in A, and +1.5, +0.7 and +3.6 ps in B (lane, reduce, top), and flat B hold at FF is +0.7 ps, on a path inside the reduce. The router reads hold about 1.4 ps better than sign-off on every path, since its extraction leaves out the resistance of the vias, and the flow's and the ECO's margins cover it with little to spare in the reduce.
- The boundary budgets allow 5 ps of variation on the launching tree, while the targets check allows 30 ps between the levels' mean clock arrivals. At the measured 9.9 ps the flat check passes with +10.7 ps in B, and at 30 ps the worst boundary path would miss by about 10 ps. Boundary hold therefore rests on the flat check in `make signoff` (DR-23).
- At a release only the top-level testbench counts, and four mutants of the lane survive on it: `cmd_out_row[7]` and `cmd_out_last` inverted, whose inversion is undone by the next lane in the chain, `prod_fwd_valid` inverted, which no instance's output drives, and the slot clock gate's enable stuck at 1, since every use of the copied fields is qualified by a slot bit. No input at the engine's ports can tell any of them from the design; the lane's own testbench (`tb/spmv_lane_tb.sv`) catches all four outside a release, and the bars are met either way.
- Most of the top's hold cells (988 of 1,021) sit behind the stream inputs, whose budgets count from the early clock arrival at the reference register while the capture registers are judged at their late arrival (run 013).
- The partitions' insertion delay, which the top's tree balances against, is read from their slow Liberty views by the clock-tree script, since the timer gives no figure for it per instance.
- The partitions fill 58.3% and 55.6% of their cores. Run 018 tried five floorplans at 70%, with the lane's SRAMs in one row (`runs/018-trial-floorplans-at-70.rst`). The fifth gives a lane at 72.6%, a reduce at 69.6% and a top of 52,037 um2 (17.4% smaller) at 1.47:1, and passed sign-off's timing, electrical and clock checks, but no whole sign-off. The flow of this commit is still that of release 1.0.1.
- The engine is about 108,400 placed cells against the estimate of 118,000, with `ELEMENT_FIFO_DEPTH` at its maximum of 24 (runs 001 and 016). The specification's planned cell counts (44,000, 40,000 and 20,000) are ceilings that nothing approaches.
- The SRAM macros have typical-only timing views, so the figures on paths through them, and their power (3 mW each, as specified), are estimates.
- One mutant of the reduce survives (the reset value of `read_enable[0]`, which no input can reach); the bars are met.
- Synthesis warns of unknown values at the outputs of the black-box partitions at the top, and of the start values of the assertion-only flags that start the partitions' checks after the first reset. Neither reaches a netlist.

## Using it

The tools the project needs are the `signoff` command (the project's sign-off) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the lane through global placement, equivalence of that netlist with the RTL, `signoff run --early` at every level, and the project's floorplan check with its spoilt cases.

Other targets: `make final-all` builds every level to GDS and views, `make final LEVEL=spmv_lane` one level, and `make eco-all` the B-stepping ECO of every level on its A database (`eco/`, into `build/<level>_b`). `make signoff` rebuilds everything and runs the whole sign-off of every level in both steppings (configurations `signoff/<level>.toml` and `signoff/<level>_b.toml`), each run as soon as what it reads is there, then the project's own checks of each stepping (`make checks` and `make checks-b`: scan shift, reset, flat timing, the routed top's floorplan, the timing of `scan_en`, and in A the targets), `make handoff`, which collects the hand-off views of every level in both steppings into `build/handoff/` (`doc/integration.rst`), and two reports: sign-off's worst clock pin slew per corner (`make clock-slew`) and the SRAM paths (`make sram-timing-all`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars. Flat timing reads the parasitics of the sign-off runs (`build/signoff/<configuration>/parasitics`) and writes the worst 20 paths through a partition pin at each corner, with the levels' mean clock arrivals, to `boundary_<mode>.txt`. `make hold-groups LEVEL=spmv_top` counts a level's hold cells by path group. `make check-cases` shows each of the project's own checks failing on a spoilt input. `build/` holds every output and is not part of the repository.

The documents are in `doc/`: the specification, the interface manual (ports, descriptors, arithmetic and ordering rules), the design review table and the integration notes. `runs/` keeps the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the sign-off command's record check compares.
