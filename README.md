# Mercedario-CIE

Mercedario-CIE is a cluster registration and intensity extractor for one dye
channel of a sequencer's image-analysis chip. It takes a 64x64 tile of 16-bit
pixels with its template spectrum, finds the tile's offset against the
template to 1/32 pixel with a 16x16 FFT correlation and a parabolic fit, and
samples the tile at up to 2,048 cluster coordinates by bilinear
interpolation, giving one 16-bit intensity per cluster. It is hardened on
ASAP7 as one flat hard macro, `cie`, with eight SRAM macros, for 1.125 GHz at
SS (0.63 V, 100 C) with 5% OCV, in an L-shaped outline. The chip places four
copies abutted west to east; the coordinate stream and the register ring pass
through each copy.

![Placed layout](runs/cie_placed.png)

The placement picture shows cell density over the L-shaped die: the four
pixel banks along the north edge against the notch wall, the four 256x32
macros stacked two high west of them, and the notch cut out of the
north-east corner.

**Status: not signed off.** The RTL, testbench, constraints and the flow
through detailed placement are in; clock tree, routing and the whole
sign-off are not run yet.

## Targets and results

Figures from commit `a421f04` plus the ring node fix, the tree at the
landing commit; bench figures from the sign-off bench check (`make bench`),
layout figures from `make ci` (run place 2 in `runs/runs.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core | 1,125 MHz at SS with OCV | placed WNS +7.6 ps, TNS 0 (ideal clocks) | place 2 |
| Hold | at SS and FF, 8 ps uncertainty | placed +16.6 ps (SS), +1.0 ps (FF), before repair | place 2 |
| Image period x lanes | at most 6,400 cycles | 1,327 x 4 = 5,308 | bench `workload` |
| Latency, no conflicts | at most 16 cycles | 13 | bench `latency` |
| Sampling time S (cycle model) | plan: about 1,391 at 4 lanes | 1,400 mean, 1,429 worst image | `runs/cycle_model.rst` |
| Cells | about 50,000 placed | 40,327 synthesized, 43,145 placed (taps aside), at LANES = 4 | `make synth`, place 2 |
| Utilization | 52% at the first floorplan | 52.1% at floorplan, 55.8% placed, over the L | place 2 |
| Outline | L, 1.6:1, notch 30% x 35% | die 214.4 x 133.9 um, notch 64.3 x 47.0 um | place 2 |
| Clock tree: insertion, skew | at most 350 ps, within 80 ps | not built yet | |
| SLVT share | at most 35% of cells | 10.2% after synthesis (4,102 of 40,327) | `make synth` |
| Routing layers | signals through M7, M8 and M9 for power | set in the flow; not routed yet | |
| IR drop | within 2% per rail | not run yet | |
| Macro models | SS, TT and FF Liberty within 10 ps; abutted pair | not written yet | |

`LANES` is 4. Synthesized cell counts were 38,105 at three lanes, 40,381 at
four, 43,671 at five and 45,803 at six. Only three and four lanes can meet
their throughput targets (see the specification, "Image schedule and
throughput"), and four comes nearest to 50,000. The placed count stays under
the estimate; it is reported, not padded.

## What is closed and what is open

Closed:
- Specification, interface description and the review table
  (`doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`).
- Bit-exact reference model with its vector generator and a cycle model of
  the sampling (`model/`, `tests/cases/`).
- Full RTL at four lanes, and a top-level testbench of ten runs that passes
  the sign-off bench check (`tb/`, `doc/verification.rst`).
- Constraints by mode, synthesis, equivalence of the synthesized and placed
  netlists with the RTL, and the flow through detailed placement on the
  designed L floorplan with scan chains stitched.

Open:
- Clock tree, routing, GDS, hand-off views and the whole sign-off.
- Mutants and coverage in CI.
- The project's own checks for clock insertion and skew, IR drop, the scan
  shift simulation, the four-state reset simulation, and both macro model
  checks.
- Registration of a dim image shifted by 4 pixels lands on a wrong peak
  (listed as a known miss in the model's checks).
- The scan stitching script stopped on one experimental netlist with a chain
  of only synchronizer first stages (`runs/synthesis_margin.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cie.sv` is the top |
| `tb/` | top-level testbench and its file list; `tb/unit/` unit benches |
| `model/` | reference model, vector generator, cycle model |
| `tests/cases/` | generated vectors (by `python3 model/gen_cases.py`) |
| `protocol/` | Murphi models of the sampling protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan and placement scripts |
| `scripts/` | the project's own layout checks |
| `signoff/` | sign-off configuration and locked limits |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, verification |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the asap7 platform, OpenROAD, Verilator and
Python 3 with numpy. Synthesis, place and route, simulation and equivalence
run on the team's tools, listed in `tools/README.rst`. `make model` also
needs the Debian package `rumur`.

## Commands

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: model checks and `make ci` |
| `make ci` | bench in sign-off, synthesis, placement through detailed placement, equivalence, early sign-off, floorplan check |
| `make bench` | `signoff run signoff/cie.toml --only lock,design,bench` |
| `make synth`, `make lanes` | synthesis, and cell counts at three to six lanes |
| `make place`, `make picture` | the flow through detailed placement, and the picture |
| `make model` | the Murphi model checks, outside CI |
| `python3 model/cycle_model.py` | S and P by lane count |

`build/` holds every result; it may be a link to a cache folder.
