# Sapphire-SPMV

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine for the ASAP7 kit at 800 MHz. It takes a matrix in a two-level blocked format (nonempty 512 x 512 blocks, rows coded as runs of contiguous nonzeros) on a 256-bit value stream and a 128-bit descriptor stream, multiplies four elements a cycle by a resident vector slice, and sends each finished 512-row block of y on a 256-bit result stream. It is built as four hardened lanes (`spmv_lane`), one hardened reduce partition (`spmv_reduce`) and a top (`spmv_top`), with 20 SRAM macros.

![spmv_top after routing](doc/images/spmv_top_final.png)

The picture shows the routed `spmv_top` of release 1.1.1 (the release run 024, commit `5b8e0b2`): the west strip with the ingress logic, two rows of two lanes, the reduce column on the east side, the narrow east strip, and the wires-only channels between them. It was drawn by `make final` (`build/spmv_top/reports/spmv_top_final.png`) and reduced with ImageMagick (`convert -resize 560x560 -colors 64`), as were the other pictures in `doc/images`: the routed lane and reduce, the B stepping's top (`spmv_top_b_final.png`) and the placed levels (`*_place.png`), all of run 024.

## Release 1.1.1

Release 1.1.1 is both steppings of every level, A and B, signed off by the release run 024: one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit `5b8e0b2` with an empty build folder, which builds every level to GDS, runs the whole sign-off of each level in both steppings with the release bars, the project's own checks of both steppings (`make checks`, `make checks-b`), the top's drop at the other bump alignments (`make ir-alignments`), the hand-off views (`make handoff`) and every spoilt case (`make check-cases`). It took 79 minutes and gave SIGNOFF PASS at `spmv_lane`, `spmv_reduce`, `spmv_top`, `spmv_lane_b`, `spmv_reduce_b` and `spmv_top_b`, with every own check passing, every spoilt case failing its check, the `record` check comparing each level's figures with those of run 023 and passing, and the hand-off views of all six configurations collected (`runs/024-release-1.1.1.rst`). The commits after `5b8e0b2` add only that run's record, documents and pictures. `signoff/pending` is empty. The RTL is that of release 1.0.1, and the outlines are those of release 1.1.

Release 1.1.1 differs from release 1.1 in the conditions of its hand-off (DR-33 to DR-37 in `doc/design_review.rst`; `runs/022-ir-bump-alignment.rst`, `runs/023-record-1.1.1.rst`):

- The B ECO starts from the parasitics of each level's A sign-off run, each corner's file with its corner, and replaces them only on the nets that it routes again. One hold margin of 2 ps holds at every level, derived from the gap left between the ECO's timing and sign-off's (at most 0.5 ps). `make signoff` starts each level's ECO when its A run has ended.
- The top's M8 and M9 straps stand every 5.4 um a rail (10.8 um before), and its sign-off configurations hold the worst of four alignments of the chip's bump grid (shifted half a pitch in x and in y). `make signoff` runs the other three (`make ir-alignments`) and fails if one of them reads more. At 10.8 um the worst alignment read 2.44%, over the top's 2.2% (run 022).
- Each partition's port buffers and port registers are placed within 16 um of their pins by a placement step that finds them by query (`flow/port_cells.tcl`). The largest load (3.6 fF) and least transition limit (145 ps, 95 ps in B) of a partition input are derived in the specification, and `make check-port-loads` holds the views to them.
- The partitions' outputs between levels keep 15 ps more hold (-30 ps), so that the levels' mean clock arrivals may lie 15 ps apart in A (20 ps in B). The top chooses its partition delay buffers at SS and FF together, and the targets check held the levels' means within 15 ps at both corners on the layout tool's own extraction (30 ps at SS only before). Since the release, flat timing holds them on sign-off's parasitics, 15 ps in A and 20 ps in B (DR-50, run 028).
- `make check-cases` runs every spoilt case under `tests/cases/` and is part of `make signoff`. The floorplan check holds the lane's edge pins below its SRAM row, and `make hold-near-pins` counts the hold cells near the SRAM and input pins.

Release 1.1 is commit `432a34f` (run 021), release 1.0.1 is commit `c65421e` (run 017 on `f3ba0ef`), and release 1.0 is commit `a8ad811` (run 014). Each is rebuilt from its commit with `make signoff`.

| Figure | Release 1.1 (run 020) | Release 1.1.1 (run 023) |
|---|---|---|
| Worst B hold at FF, ECO's timing (lane, reduce, top) | +3.1, +5.1, +3.1 ps | +2.1, +2.1, +3.8 ps |
| Worst B hold at FF, sign-off's timing | +1.3, +2.1, +1.2 ps | +2.1, +1.6, +3.8 ps |
| B ECO's hold margin | 3 ps, 5 ps in the reduce | 2 ps at every level |
| B ECO: added, resized (share of instances) | lane 146, 1 (0.83%); reduce 288, 1 (1.06%); top 0, 0 (0%) | lane 39, 1 (0.23%); reduce 28, 0 (0.10%); top 70, 10 (0.65%) |
| B ECO buffers at input pins | 18 (lane) | 0 |
| Top's static drop, worst alignment (limit 2.2%) | 2.44% (run 022; 2.09% at the engine's own alignment) | 1.38% (1.26% at the engine's own) |
| Lane's largest signal input load, SS | 8.61 fF | 2.06 fF |
| Levels' mean clock arrivals apart, SS and FF (flat, sign-off's parasitics) | 10.3 and 17.3 ps | 11.5 and 8.4 ps |
| Worst flop-to-flop boundary hold at FF, A and B (flat) | +16.4 and +11.4 ps | +18.6 and +13.6 ps |
| Die area (lane, reduce, top) | 8,006.2, 7,864.9 and 51,063.1 um2 | the same |
| Utilization after routing (lane, reduce) | 72.6%, 71.2% | 72.7%, 71.0% |
| Setup WNS at SS, A (lane, reduce, top) | +79.2, +101.8, +197.9 ps | +90.3, +67.9, +208.6 ps |
| Hold WNS at FF, A | +4.9, +3.7, +6.2 ps | +5.7, +5.4, +6.5 ps |
| Power, workload at TT | lane 29.31 mW, reduce 37.68 mW, engine 160.3 mW | lane 29.45 mW, reduce 37.71 mW, engine 161.0 mW |
| `make signoff` | 61 min (run 020) | 73 min (run 023) |

## Targets and results

Every figure below comes from run 023: one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit `d882aff` with an empty build folder, with SIGNOFF PASS at all six configurations and the project's own checks passing. Its figures are those in `runs/signoff.csv`, which the release run 024 compares (the `record` check, within 2%). The commits after `d882aff` add documents, the run records and the recorded figures, and change no layout.

| Target | Specification | Measured (lane, reduce, top) | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), 35 ps uncertainty | WNS +90.3, +67.9, +208.6 ps (B: +90.3, +67.9, +210.6 ps) | 023 |
| Hold at SS and FF, A stepping | 5 ps uncertainty | worst +5.7, +5.4, +6.5 ps, at FF | 023 |
| Hold at SS and FF, B stepping | 10 ps uncertainty | worst +2.1, +1.6, +3.8 ps, at FF | 023 |
| Flat timing across the hierarchy | no negative slack, both modes | A: setup +66.1 ps at SS, hold +4.0 ps at FF; B: hold +2.1 ps at FF; worst flop-to-flop boundary hold at FF +18.6 ps (A) and +13.6 ps (B) | 023 (own check) |
| Levels' mean clock arrivals | within 15 ps in A and 20 ps in B at SS and FF, on sign-off's parasitics (derived from the budgets) | 11.5 ps at SS and 8.4 ps at FF in flat timing, in both steppings; 4.8 and 6.5 ps on the own extraction, no longer checked | 023 (own checks), 028 |
| Signal transition | 150 ps (A), 100 ps (B) | 92.6, 89.5, 93.3 ps at SS, the same in A and B | 023 |
| Clock transition | 80 ps at SS | 53.0, 47.5, 52.5 ps at SS, the same in B (`make clock-slew`, from each sign-off run); sign-off's clock check holds clock pins to 60 ps at TT: 38.5, 31.2, 39.3 ps | 023 |
| Partition input pins | at most 3.6 fF, transition limit at least 145 ps (95 ps in B), derived | largest 2.06 fF (lane) and 2.24 fF (reduce); least limit 149.2 and 149.1 ps (99.2 and 99.1 ps in B) | 023 (own check) |
| Port cells | within 16 um of their pins | farthest 14.21 um (lane) and 13.48 um (reduce) after routing | 023 (own check) |
| Peak rate | 4 elements a cycle, no bubble within blocks | `run_throughput_pct` 100 | 023 (bench) |
| Size | about 118,000 placed cells | 108,896 placed (4 x 17,436 + 26,921 + 12,231); 76,847 synthesized (4 x 11,741 + 22,950 + 6,933) | 023 |
| Utilization | 70% in every partition; cores sized for 70% after placement, routed figure held from 68% to 78% | 72.7%, 71.0% after routing (71.1%, 68.9% after placement); the top's own rows 38.2% (west strip), 9.2% (east strip), 45.5% (south margin) | 023 (own check) |
| Outline | at most 8,007, 7,865 and 51,064 um2 (release 1.1's); top about 1.5:1 | 8,006.2, 7,864.9 and 51,063.1 um2; top 271.728 x 187.92 um, 1.446:1 | 023 (`goals`) |
| Channels | at most 10 um | 6.48 um between the columns and 6.58 um between the lane rows, free of cells, in both steppings | 023 (own check) |
| SLVT share | at most 28% of cells | 5.2%, 3.4%, 3.3% (B: 5.20%, 3.41%, 3.25%) | 023 |
| Static IR drop | 0.8% per partition, 2.2% at the top | 0.33%, 0.43%, 1.38% (the top at the worst of four bump alignments; 1.26% at the engine's own) | 023 |
| Hold buffers | under 8% of cell area | A: 2.5%, 1.5%, 4.4%; B: 2.63%, 1.50%, 4.58% | 023 |
| B ECO changes | at most 4% of instances | added 39, 28, 70; resized 1, 0, 10; Vt-swapped 0, 0, 0 (0.23%, 0.10%, 0.65%) | 023 |
| Power, workload at TT | SRAMs 3 mW each, as specified | 29.45, 37.71 mW; the engine 161.0 mW | 023 |
| Coverage | 90% of lines and branches | 100% at every level | 023 |
| Mutants | 85% of 30, 70% of 20 in control | 100% / 100% (lane, with its own testbench), 96.7% / 100% (reduce), 100% / 100% (top); at a release, with the top-level testbench alone, the lane's four survivors below | 023, 024 |
| DRC, LVS, router violations | none | none at every level | 023 |

The SRAM paths, as `make sram-timing-all` reports them on sign-off's parasitics in run 023. They rest on the SRAMs' typical-only views, with 10% on their delays and on their setup and hold times, and are estimates.

| Path into or out of the SRAMs | Lane A | Lane B | Reduce A | Reduce B |
|---|---|---|---|---|
| Write (ends at an SRAM pin), worst setup at SS | +945.3 ps | +944.5 ps | +773.2 ps | +773.2 ps |
| Write, worst setup at FF | +1,049.0 ps | +1,048.7 ps | +945.5 ps | +945.5 ps |
| Write, worst hold at SS | +63.7 ps | +63.3 ps | +47.8 ps | +55.9 ps |
| Write, worst hold at FF | +5.8 ps | +2.2 ps | +6.2 ps | +2.3 ps |
| Read, worst setup at SS | +868.3 ps | +868.3 ps | +797.7 ps | +797.7 ps |
| Read, worst hold at FF | +167.2 ps | +162.2 ps | +163.8 ps | +158.8 ps |

## Status

Signed off in both steppings, each level by SIGNOFF PASS in a whole run of the sign-off command: `spmv_lane`, `spmv_reduce` and `spmv_top`, and the B stepping, an ECO on those frozen databases, `spmv_lane_b`, `spmv_reduce_b` and `spmv_top_b` (configurations `signoff/<level>_b.toml`). Each B configuration binds the B stepping's own bars (`signoff/b_stepping.limits.toml`, 10 ps of hold uncertainty and 100 ps of signal transition), shown by two faults of `spmv_lane_b` that the `sdc` check catches. The project's own checks passed on the same layouts in both steppings: scan shift through all twelve chains, the four-state reset simulation, flat timing across the hierarchy on sign-off's parasitics, the floorplan of the routed top, the top's bumps against its die and alignment, the timing of `scan_en`, the partitions' input pins and port cells, the top's drop at the other bump alignments and, in A, the targets. Every spoilt case failed its check. `signoff/pending` is empty.

The RTL changed after the freeze of `d2d810b` for one case of the second plan review (DR-11 in `doc/design_review.rst`): `rst_n` is synchronized at both edges, and the stream handshakes are gated by the reset register, so that they change only after clock edges. It has not changed since release 1.0.

Left open, and where it is written down:

- The top is 1.446:1, against about 1.5:1, because the lanes are 1.13:1, and the lane is at 72.7% after routing (`doc/specification.rst`, Region sizes). No check holds the ratio itself.
- The top's drop is judged at four alignments of the chip's bump grid (the engine's own and half a pitch off in x, y and both). The held one reads 1.38% on `VSS`, and the shift in y reads the most on `VDD`, 1.36% (run 024), so a later layout may swap them, and `make ir-alignments` then fails the run. Quarter-pitch shifts in x and in y read at most 1.28% (run 027), and other shifts were not run.
- B hold slack stays small: +2.1, +1.6 and +3.8 ps (lane, reduce, top, run 023). The ECO's margin of 2 ps covers the gap of at most 0.5 ps that was measured and 1.4 ps for a path whose nets are all routed again.
- The levels' clock offset rests on the top's choice of partition delay buffers on the placement's estimate of the wires. A correction from a global route's estimate made it worse and was taken out (run 023), and the flat figure (11.5 ps at SS, run 023) lies 3.5 ps under the limit of 15 ps.
- The reduce's setup slack fell to +67.9 ps in run 023 (from +101.8 ps in run 020) with its port cells at the pins, on an internal path of its row merge.
- At a release only the top-level testbench counts, and four mutants of the lane survive on it: `cmd_out_row[7]` and `cmd_out_last` inverted, whose inversion is undone by the next lane in the chain, `prod_fwd_valid` inverted, which no instance's output drives, and the slot clock gate's enable stuck at 1, since every use of the copied fields is qualified by a slot bit. No input at the engine's ports can tell any of them from the design; the lane's own testbench (`tb/spmv_lane_tb.sv`) catches all four outside a release, and the bars are met either way.
- The top's hold cells were last counted by path group on the layout of run 020 (939 of 965 behind the stream inputs), and not on this one.
- The engine is about 109,000 placed cells against the estimate of 118,000, with `ELEMENT_FIFO_DEPTH` at its maximum of 24 (runs 001 and 023). The specification's planned cell counts (44,000, 40,000 and 20,000) are ceilings that nothing approaches.
- The SRAM macros have typical-only timing views, so the figures on paths through them, and their power (3 mW each, as specified), are estimates.
- One mutant of the reduce survives (the reset value of `read_enable[0]`, which no input can reach); the bars are met.
- Synthesis warns of unknown values at the outputs of the black-box partitions at the top, and of the start values of the assertion-only flags that start the partitions' checks after the first reset. Neither reaches a netlist.

## Using it

The tools the project needs are the `signoff` command (the project's sign-off) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the lane through global placement, equivalence of that netlist with the RTL, `signoff run --early` at every level, and the project's floorplan check with its spoilt cases.

Other targets: `make final-all` builds every level to GDS and views, `make final LEVEL=spmv_lane` one level, and `make eco-all` the B-stepping ECO of every level on its A database (`eco/`, into `build/<level>_b`), which reads the parasitics of the level's A sign-off run under `build/signoff/<level>`. `make signoff` rebuilds everything and runs the whole sign-off of every level in both steppings (configurations `signoff/<level>.toml` and `signoff/<level>_b.toml`), each step as soon as what it reads is there (a level's ECO after its A run, its B run after its ECO, and the top's runs after the partitions' views are written from those partitions' runs by `make signoff-views`), then the project's own checks of each stepping (`make checks` and `make checks-b`: scan shift, reset, flat timing, the routed top's floorplan, the top's supply bumps against its die and alignment, the timing of `scan_en`, the partitions' input pins and port cells, and in A the targets), the top's drop at the other bump alignments (`make ir-alignments`), `make handoff`, which collects the hand-off views of every level in both steppings, written from each configuration's sign-off parasitics, into `build/handoff/` (`doc/integration.rst`), two reports (sign-off's worst clock pin slew per corner, `make clock-slew`, and the SRAM paths, `make sram-timing-all`), and `make check-cases`, which shows each of the project's own checks failing on a spoilt input. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars. Flat timing reads the parasitics of the sign-off runs (`build/signoff/<configuration>/parasitics`) and writes the worst 20 paths through a partition pin at each corner, with the levels' mean clock arrivals, to `boundary_<mode>.txt`, and fails when those means lie more than 15 ps apart at SS or FF (20 ps in B). `make c-sources` applies the C stepping's patches (`eco/c_stepping`) to copies of the RTL, model and testbench under `build/c_stepping`, and `make c-bench` runs the patched testbench on the patched RTL (`signoff/spmv_reduce_c.toml`). `make hold-groups LEVEL=spmv_top` counts a level's hold cells by path group, and `make hold-near-pins` the partitions' hold cells near their SRAM and input pins. `build/` holds every output and is not part of the repository.

The documents are in `doc/`: the specification, the interface manual (ports, descriptors, arithmetic and ordering rules), the design review table and the integration notes. `runs/` keeps the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the sign-off command's record check compares.
