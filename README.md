# Sapphire-SPMV

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine for the ASAP7 kit at 800 MHz. It takes a matrix in a two-level blocked format (nonempty 512 x 512 blocks, rows coded as runs of contiguous nonzeros) on one 256-bit value stream and one 128-bit descriptor stream, multiplies four elements a cycle by a resident vector slice, and sends each finished 512-row block of y on a 256-bit result stream. It is built as four hardened lanes (`spmv_lane`), one hardened reduce partition (`spmv_reduce`) and a top (`spmv_top`) with 20 SRAM macros.

![spmv_top after placement](doc/images/spmv_top_place.png)

The picture shows `spmv_top` after placement (run 002): the west strip with the ingress logic, two rows of two lanes, the reduce column on the east side, and the wires-only channels between them.

## Targets and results

Figures come from the run named in each row, on commit `d89675d`. Nothing is signed off yet: no level has been routed or run through the whole sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 800 MHz (1.25 ns) | placed setup WNS +93.6 ps (lane), +81.7 ps (reduce), +161.2 ps (top), ideal clocks | 002 |
| Peak rate | 4 elements a cycle, no bubble within blocks | `run_throughput_pct` 100 | sign-off bench, commit `032e04e` |
| Size | about 118,000 placed cells | 76,970 synthesized (lane 11,764, reduce 22,954, top 6,960) | 001 |
| Utilization | 56% in every partition | 59.2% (lane), 58.4% (reduce) after placement | 002 |
| Top outline | about 1.5:1 | 283.4 x 213.8 um, 1.33:1 | 002 |
| Channels | at most 10 um | 5 um, under hard placement blockages | 002 |
| SLVT share | at most 28% of cells | 0.9% (lane), 2.9% (reduce), 0.2% (top) | 002 |
| Hold, IR drop, transition, DRC, LVS | see the specification | not yet measured | |

## Status

Closed: the specification and interface manual, the bit-exact reference model and the self-checking testbench (eleven runs, all passing on the RTL), full-size RTL of every level, constraints for the `func` and `shift` modes at every level, and the flow through placement at every level with positive setup slack.

Open: the top's outline is 1.33:1 instead of about 1.5:1; clock trees, routing, views and GDS; the whole sign-off at every level; coverage and mutants in CI; the B-stepping ECO. Each known miss of the sign-off command is listed in `signoff/pending`.

## Using it

The tools the project needs are the `signoff` command (the project's sign-off) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench` at every level, the lane through global placement, equivalence of that netlist with the RTL, `signoff run --early` at every level, and the project's floorplan check with its spoilt cases. Other targets: `make place-all` places every level, `make place LEVEL=spmv_lane` one level, `make image LEVEL=...` draws it. `build/` holds every output and is not part of the repository.

The documents are in `doc/`: the specification, the interface manual (ports, descriptors, arithmetic and ordering rules), the design review table and the integration notes. `runs/` keeps the table of runs and a record of each run that decided something.
