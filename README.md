# Sapphire-SPMV

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine for the ASAP7 kit at 800 MHz. It takes a matrix in a two-level blocked format (nonempty 512 x 512 blocks, rows coded as runs of contiguous nonzeros) on a 256-bit value stream and a 128-bit descriptor stream, multiplies four elements a cycle by a resident vector slice, and sends each finished 512-row block of y on a 256-bit result stream. It is built as four hardened lanes (`spmv_lane`), one hardened reduce partition (`spmv_reduce`) and a top (`spmv_top`), with 20 SRAM macros.

![spmv_top after routing](doc/images/spmv_top_final.png)

The picture shows the routed `spmv_top` of release 1.2 (the release run 032, commit `a922251`): the west strip with the ingress logic, two rows of two lanes, the reduce column on the east side, the narrow east strip, and the wires-only channels between them. It was drawn by `make final` (`build/spmv_top/reports/spmv_top_final.png`) and reduced with ImageMagick (`convert -resize 560x560 -colors 64`), as were the other pictures in `doc/images`: the routed lane and reduce, the C reduce (`spmv_reduce_c_final.png`), the B stepping's top (`spmv_top_b_final.png`) and the placed levels (`*_place.png`). The A pictures were drawn from the build of the record run 031, whose A layouts equal run 032's, and the B and C pictures from run 032's build.

## Release 1.2

Release 1.2 is every level in three steppings, A, B and C, signed off by the release run 032: one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit `a922251` with an empty build folder, which builds every level with its spare cells to GDS, the B ECO of every level, the reduce's C ECO and the top's C GDS, runs the whole sign-off of all eight configurations with the release bars, the project's own checks of the three steppings (`make checks`, `make checks-b`, `make checks-c`), the top's drop at the other bump alignments, the hand-off views, every spoilt case and the B ECO's gap check (`make eco-gap`). It took 78 minutes and gave SIGNOFF PASS at `spmv_lane`, `spmv_reduce`, `spmv_top`, `spmv_lane_b`, `spmv_reduce_b`, `spmv_top_b`, `spmv_reduce_c` and `spmv_top_c`, with every own check passing, every spoilt case failing its check, `make eco-gap` passing at every level, the `record` check passing at every configuration, and the hand-off views of all eight configurations collected (`runs/032-release-1.2.rst`). The figures below are those of run 032 unless a figure names another run; run 032 compared them with those of the record run 031 (`runs/031-record-1.2.rst`, on `adc07ce`) in its `record` check. `signoff/pending` is empty. CI passed in a fresh clone of `2191e68` with an empty HOME, alone on the machine (7 minutes). The commits after `a922251` add only that run's record, documents and pictures. Release 1.1.1 is commit `5b8e0b2`, release 1.1 `432a34f`, release 1.0.1 `c65421e` and release 1.0 `a8ad811`.

Release 1.2 differs from release 1.1.1 in three ways (DR-45 to DR-64 in `doc/design_review.rst`; runs 025 to 032):

- Every level carries clusters of spare cells in its base layers (`flow/spares.tcl`, the specification's Spare cells): inverters, buffers, NAND2, NOR2, XOR2, AOI21, OAI21, `AO22x2` as the mux (the kit has no MUX2) and `SDFHx2` scan flip-flops on the root clock, stitched into the chains with D tied. Inputs are tied low through a tie cell a cluster and outputs are open. The combinational spares and the tie nets are dont_touch from placement on, and the flops from the B ECO on, since the clock tree builder takes no dont_touch sink. Counts and spacing are derived from the C change, from the logic most likely to change next at each level, and from the 28 um of new wire that the weakest spare drives within the B stepping's 100 ps. The floorplan check counts them by kind and measures every cell's distance to the nearest spare of each kind (25 um), and the B ECO fails if it uses, moves, resizes or removes one.
- The C stepping: `spmv_reduce_c` changes the reduce's function in metal and vias only, on its B database, so that the status beat reports in bits [73:64] the number of row sums added into the result block that it drains (`row_sums`, held at 1023; `doc/interface.rst`). The RTL, model and testbench changes are patches in `eco/c_stepping` that `make c-sources` applies to copies under `build/c_stepping`. The netlist of the patched RTL is what sign-off's `equiv` proves the C layout equal to, and the ECO (`eco/c_stepping.tcl`) wires spare cells by the gate list `eco/c_stepping/spmv_reduce_gates.tcl`. `spmv_top_c` signs off the engine with the C reduce in the B top, so the whole engine's testbench runs on the C function. Both C configurations keep the B stepping's bars. CI runs the C testbench on the patched RTL (`make c-bench`).
- The findings on release 1.1.1. The levels' clock offset is held on sign-off's parasitics (15 ps in A, 20 ps in B and C), with spoilt cases 0.5 ps past the limit. The partitions' and the top's views of every stepping come from their own sign-off runs' parasitics. The B ECO's margin is derived endpoint by endpoint from sign-off's own tables (`make eco-gap`), the SPEF merge grounds couplings to the nets that it replaces and compares units, the ECO starts only after its A run passed and refuses parasitics of another layout, and the port buffers keep their masters. The partitions' outputs are timed at 7.9 fF, the derived load. The top's drop is compared rail by rail, and quarter-pitch bump alignments were run once (run 027).

| Figure | Release 1.1.1 (run 023) | Release 1.2 (run 032) |
|---|---|---|
| Spare cells (lane, reduce, top; share of placed cells) | none | 247, 513, 260 (1.39%, 1.85%, 2.12%) |
| Utilization after routing (lane, reduce) | 72.7%, 71.0% | 73.4%, 73.3% (72.9%, 72.3% without spares) |
| Setup WNS at SS, A (lane, reduce, top) | +90.3, +67.9, +208.6 ps | +110.5, +75.4, +209.8 ps |
| Hold WNS at FF, A | +5.7, +5.4, +6.5 ps | +5.1, +4.9, +7.3 ps |
| Hold WNS at FF, B | +2.1, +1.6, +3.8 ps | +2.8, +3.1, +4.0 ps |
| Setup and hold, C (reduce, top) | none | reduce setup +75.0 ps, hold +3.1 ps; top setup +210.1 ps, hold +4.0 ps |
| B ECO's hold margin | 2 ps | 3 ps (run 031's largest gap, 2.24 ps) |
| B ECO: added, resized (share of instances) | 39, 1 (0.23%); 28, 0 (0.10%); 70, 10 (0.65%) | added 165, 125, 26; resized 0, 0, 0 (0.93%, 0.45%, 0.21%) |
| C ECO | none | 96 spares of the reduce used (10 flops), no cell added, moved or resized, 120 nets routed again (449.6 um of wire before, 1,863.8 um after), masks M1 to M6 and V1 to V5, 23 s |
| Levels' mean clock arrivals apart, SS and FF, on sign-off's parasitics | 11.5 and 8.4 ps | 10.7 and 5.0 ps (`func`; 11.1 and 5.0 ps in `shift`), the same in B and C |
| Top's drop, worst alignment, VDD and VSS (limit 2.2%) | 1.36% (y) and 1.38% (xy) | 1.37% (y) and 1.39% (xy); the held alignment's VDD drop was not recorded |
| Partitions' drop (limit 0.8%) | 0.33%, 0.43% | 0.33%, 0.67% |
| Die area (lane, reduce, top) | 8,006.2, 7,864.9, 51,063.1 um2 | 8,006.2, 7,789.3, 50,981.9 um2 (reduce 44.496 um wide) |
| Power, workload at TT | lane 29.45 mW, reduce 37.71 mW, engine 161.0 mW | lane 29.68 mW, reduce 38.16 mW, engine 162.3 mW (C 162.3 mW) |
| `make signoff` | 73 min (run 023) | 78 min (run 032; 86 min for the record run 031) |

## Targets and results

Every figure below comes from the release run 032 on `a922251` unless it names another run. The A layouts of runs 031 and 032 are the same, since nothing that the A flow reads changed between `adc07ce` and `a922251`.

| Target | Specification | Measured (lane, reduce, top) | Run |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), 35 ps uncertainty | WNS +110.5, +75.4, +209.8 ps (B: +110.5, +75.4, +209.8 ps; C: reduce +75.0 ps, top +210.1 ps) | 032 |
| Hold at SS and FF, A stepping | 5 ps uncertainty | worst +5.1, +4.9, +7.3 ps, at FF | 032 |
| Hold at SS and FF, B and C steppings | 10 ps uncertainty | B worst +2.8, +3.1, +4.0 ps; C +3.1 (reduce), +4.0 ps (top), at FF | 032 |
| Flat timing across the hierarchy | no negative slack, both modes | A: setup +75.0 ps at SS, hold +4.9 ps at FF; B: hold +3.1 ps at FF; C: setup +74.6 ps, hold +3.1 ps at FF | 032 (own check) |
| Levels' mean clock arrivals | within 15 ps in A and 20 ps in B and C at SS and FF, on sign-off's parasitics | 10.7 ps at SS and 5.0 ps at FF (`func`), 11.1 and 5.0 ps (`shift`), in all three steppings | 032 (own check) |
| Signal transition | 150 ps (A), 100 ps (B, C) | 91.9, 92.2, 89.3 ps at SS after routing | 032 |
| Clock transition | 80 ps at SS | 59.1, 50.1, 52.0 ps at SS in every stepping (`make clock-slew`, from each sign-off run) | 032 |
| Partition input pins | at most 3.6 fF, transition limit at least 145 ps (95 ps in B and C), derived | largest 2.10 fF (lane) and 2.23 fF (reduce) at FF; least limit 149.1 and 149.0 ps | 031, 032 (own check) |
| Port cells | within 16 um of their pins | farthest 14.63 um (lane) and 13.80 um (reduce) after routing | 031, 032 (own check) |
| Peak rate | 4 elements a cycle, no bubble within blocks | `run_throughput_pct` 100, in C too | 032 (bench) |
| Size | about 118,000 placed cells | 111,223 placed (4 x 17,821 + 27,675 + 12,264), spares included; 76,734 synthesized (4 x 11,749 + 22,780 + 6,958) | 032 |
| Spare cells | about 1 to 2% of each level's instances, derived counts and spacing | 247, 513, 260 cells; every cell within 25 um of a spare of each kind | 032 (own check) |
| Utilization | 70% in every partition; routed figure held from 68% to 78% | 73.4%, 73.3% after routing; the top's own rows 38.6% (west strip), 9.7% (east strip), 45.9% (south margin) | 032 (own check) |
| Outline | at most 8,007, 7,865 and 51,064 um2 (release 1.1's); top about 1.5:1 | 8,006.2, 7,789.3 and 50,981.9 um2; top 271.296 x 187.92 um, 1.444:1 | 032 (`goals`) |
| Channels | at most 10 um | 6.48 um between the columns and 6.58 um between the lane rows, free of cells | 032 (own check) |
| SLVT share | at most 28% of cells | 4.6%, 3.3%, 4.3% in A; B 4.53%, 3.26%, 4.29% | 032 |
| Static IR drop | 0.8% per partition, 2.2% at the top | 0.33%, 0.67%, 1.39% (the top at the worst of four bump alignments, on VSS) | 032 |
| Hold buffers | under 8% of cell area | A: 2.8%, 1.5%, 4.0%; B: 3.17%, 1.65%, 4.09% | 032 |
| B ECO changes | at most 4% of instances | added 165, 125, 26; resized 0, 0, 0 (0.93%, 0.45%, 0.21%) | 032 |
| Power, workload at TT | SRAMs 3 mW each, as specified | 29.68, 38.16 mW; the engine 162.3 mW | 032 |
| Coverage | 90% of lines and branches | 100% at every level, C included | 032 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% / 85.0% (lane, on the top-level testbench at a release), 96.7% / 100% (reduce, C too), 100% / 100% (top) | 032 |
| DRC, LVS, router violations | none | none at every level and stepping | 032 |

The C stepping, from run 032's C ECO (`build/spmv_reduce_c/reports`): the count's gates took 96 of the reduce's 486 spares: 10 flops, 10 XOR2, 10 AOI21, 10 OAI21, 15 mux2, 13 NOR2, 12 inverters, 14 buffers and 2 NAND2, and no spare of the lanes or the top. Within 25 um of the registers that the change connects to, 17 of 27 flops, 16 of 26 XOR2, 17 of 27 AOI21, 16 of 26 OAI21, 25 of 40 mux2, 13 of 26 NOR2, 14 of 26 inverters, 13 of 26 buffers and 11 of 13 NAND2 are left. The masks that differ from B are M1 to M6 and V1 to V5. The 120 nets routed again grew from 449.6 um to 1,863.8 um of wire. Sign-off read the C reduce at +75.0 ps setup (SS) and +3.1 ps hold (FF), as the B reduce (+75.4 and +3.1 ps), and the C top at +210.1 and +4.0 ps, as the B top (+209.8 and +4.0 ps). The ECO took 23 s.

The SRAM paths, as `make sram-timing-all` reports them on sign-off's parasitics in run 032. They rest on the SRAMs' typical-only views, with 10% on their delays and on their setup and hold times, and are estimates. The C reduce's SRAM paths are those of the B reduce, since the change touches none of them.

| Path into or out of the SRAMs | Lane A | Lane B | Reduce A | Reduce B |
|---|---|---|---|---|
| Write (ends at an SRAM pin), worst setup at SS | +945.5 ps | +941.0 ps | +813.1 ps | +813.1 ps |
| Write, worst setup at FF | +1,049.1 ps | +1,046.3 ps | +974.0 ps | +974.0 ps |
| Write, worst hold at SS | +67.5 ps | +62.7 ps | +61.0 ps | +55.9 ps |
| Write, worst hold at FF | +5.6 ps | +3.1 ps | +6.9 ps | +3.3 ps |
| Read, worst setup at SS | +877.0 ps | +877.0 ps | +840.4 ps | +840.4 ps |
| Read, worst hold at FF | +169.0 ps | +164.0 ps | +164.1 ps | +159.1 ps |

## Status

Signed off in three steppings, each configuration by SIGNOFF PASS in a whole run of the sign-off command: `spmv_lane`, `spmv_reduce` and `spmv_top`; the B stepping, an ECO on those frozen databases, `spmv_lane_b`, `spmv_reduce_b` and `spmv_top_b`; and the C stepping, a metal-only change of the reduce's function on its B database, `spmv_reduce_c` and `spmv_top_c`. The B and C configurations bind the B stepping's own bars (`signoff/b_stepping.limits.toml`). The project's own checks passed on the same layouts in every stepping: scan shift through all twelve chains, the four-state reset simulation, flat timing across the hierarchy on sign-off's parasitics with the levels' clock offset, the floorplan of the routed top with its spare cells, the top's bumps against its die and alignment, the timing of `scan_en`, the partitions' input pins and port cells, the top's drop at the other bump alignments, the B ECO's gap against sign-off and, in A, the targets. Every spoilt case failed its check. `signoff/pending` is empty.

The RTL of the A and B steppings is that of release 1.0. The C stepping's RTL is the same with the patch `eco/c_stepping/rtl.patch`.

Left open, and where it is written down:

- The C configurations' `[frozen]` tables: `spmv_reduce_c` holds the ports, pins, pin order, outline, placement, base layers and clock tree against the B layout, and the masks above M6 (sign-off's `layers` names the layers that must stay unchanged, so the masks that the change alters, M1 to M6 and V1 to V5, are those not listed). `spmv_top_c` holds its ports, netlist, clock tree and logic against the top's B netlist, since sign-off takes no frozen start that is the final layout itself (run 031); its layout is a copy of B's by its make step.
- The 28 um limit of new wire and the spare pitches rest on the NAND2x1 at 80 ps of input transition; NOR2, AOI21 and OAI21 and a spare input at 100 ps were not worked through (DR-57). The C change meets 100 ps by its own buffers.
- No check holds the wiring of nets that the C ECO did not touch (DR-60), and no directed test closes a row with a ROWBLOCK for the count (DR-61).
- The reduce's C change leaves exactly half of the buffers and NOR2 spares within 25 um of the registers that it connects to (run 031).
- The reduce's drop rose to 0.67% (from 0.43%), under its 0.8%; its cause was not looked into.
- The top is 1.444:1, against about 1.5:1, because the lanes are 1.13:1 (`doc/specification.rst`, Region sizes).
- The top's drop is judged at four alignments of the chip's bump grid. The held one reads the most on VSS (1.39%), and the shift in y the most on VDD (1.37%); the held alignment's larger rail binds every rail, which `make ir-alignments` checks.
- B and C hold slack stays small (+2.8, +3.1, +4.0 ps).
- At a release only the top-level testbench counts, and four mutants of the lane survive on it, which no input at the engine's ports can tell from the design; the lane's own testbench catches all four outside a release, and the bars are met either way.
- The top's hold cells were last counted by path group on the layout of run 020.
- The engine is about 111,000 placed cells against the estimate of 118,000, with `ELEMENT_FIFO_DEPTH` at its maximum of 24.
- The SRAM macros have typical-only timing views, so the figures on paths through them, and their power (3 mW each, as specified), are estimates.
- One mutant of the reduce survives (the reset value of `read_enable[0]`, which no input can reach); the bars are met.
- Synthesis warns of unknown values at the outputs of the black-box partitions at the top, and of the start values of the assertion-only flags. Neither reaches a netlist.

## Using it

The tools the project needs are the `signoff` command (the project's sign-off) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the C stepping's testbench on its patched RTL (`make c-bench`), the lane through global placement, equivalence of that netlist with the RTL, `signoff run --early` at every level, and the project's floorplan check with its spoilt cases.

Other targets: `make final-all` builds every level to GDS and views, `make final LEVEL=spmv_lane` one level, and `make eco-all` the B-stepping ECO of every level on its A database (`eco/`, into `build/<level>_b`), which reads the parasitics of the level's A sign-off run under `build/signoff/<level>`. `make signoff` rebuilds everything and runs the whole sign-off of every level in every stepping (configurations `signoff/<level>.toml`, `signoff/<level>_b.toml`, `signoff/spmv_reduce_c.toml` and `signoff/spmv_top_c.toml`), each step as soon as what it reads is there (a level's ECO after its A run has passed, its B run after its ECO, the reduce's C ECO (`make LEVEL=spmv_reduce c-synth c-eco`) after its B run, and the top's runs after the partitions' views are written from those partitions' runs by `make signoff-views`), then the project's own checks of each stepping (`make checks`, `make checks-b` and `make checks-c`: scan shift, reset, flat timing, the routed top's floorplan, the top's supply bumps against its die and alignment, the timing of `scan_en`, the partitions' input pins and port cells, and in A the targets), the top's drop at the other bump alignments (`make ir-alignments`), `make handoff`, which collects the hand-off views of all eight configurations, written from each configuration's sign-off parasitics, into `build/handoff/` (`doc/integration.rst`), two reports (sign-off's worst clock pin slew per corner, `make clock-slew`, and the SRAM paths, `make sram-timing-all`), `make check-cases`, which shows each of the project's own checks failing on a spoilt input, and `make eco-gap`, which holds the B ECO's hold at every endpoint to sign-off's within its margin. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars. Flat timing reads the parasitics of the sign-off runs (`build/signoff/<configuration>/parasitics`) and writes the worst 20 paths through a partition pin at each corner, with the levels' mean clock arrivals, to `boundary_<mode>.txt`, and fails when those means lie more than 15 ps apart at SS or FF (20 ps in B). `make c-sources` applies the C stepping's patches (`eco/c_stepping`) to copies of the RTL, model and testbench under `build/c_stepping`, and `make c-bench` runs the patched testbench on the patched RTL (`signoff/spmv_reduce_c.toml`). `make hold-groups LEVEL=spmv_top` counts a level's hold cells by path group, and `make hold-near-pins` the partitions' hold cells near their SRAM and input pins. `build/` holds every output and is not part of the repository.

The documents are in `doc/`: the specification, the interface manual (ports, descriptors, arithmetic and ordering rules), the design review table and the integration notes. `runs/` keeps the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that the sign-off command's record check compares.
