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

![Routed layout](runs/cie_routed.png)

The picture shows the routed L-shaped block: the four pixel banks along the
north edge against the notch wall, the four 256x32 macros stacked two high
west of them, and the notch cut out of the north-east corner. The placement
density map is in `runs/cie_placed.png`.

**Status: not signed off.** The whole sign-off gives SIGNOFF PASS on the
routed layout (`runs/signoff_2.rst`), but one of the project's own checks
fails: the SS view's port timing differs from the extracted layout by up
to 15.3 ps against a 10 ps limit (`signoff/pending`).

## Targets and results

Sign-off figures come from the whole run of `runs/signoff_2.rst` (flow at
commit `e924eca`, RTL frozen at `3794810`; recorded in `runs/signoff.csv`);
bench figures from the same run's bench check; the project's own checks
from `make project_checks` on the same layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core | 1,125 MHz at SS with OCV | setup slack +30.6 ps at SS, TNS 0 | sign-off `slack` |
| Hold | at SS and FF, 8 ps uncertainty | +33.2 ps at SS, +11.9 ps at FF | sign-off `slack` |
| Image period x lanes | at most 6,400 cycles | 1,327 x 4 = 5,308 | bench `workload` |
| Latency, no conflicts | at most 16 cycles | 13 | bench `latency` |
| Sampling time S (cycle model) | plan: about 1,391 at 4 lanes | 1,400 mean, 1,429 worst image | `runs/cycle_model.rst` |
| Cells | about 50,000 placed | 49,055 placed, 40,450 synthesized, at LANES = 4 | sign-off `placement`, `size` |
| Utilization | 52% at the first floorplan | 52% sized from synthesis, 58.0% routed over the L (51.7% over the bounding box) | `make check_floorplan`, sign-off |
| Outline | L, 1.6:1, notch 30% x 35% | die 214.5 x 134.2 um, notch 64.4 x 47.0 um | see "RTL freeze" |
| Clock tree | insertion at most 350 ps, skew within 80 ps | clk 234.7 ps and 32.7 ps at SS; ring_clk 76.4 ps and 1.6 ps | `make check_clock_tree` |
| Pass-through registers | one branch, within 15 ps | within 2.3 ps (coordinate), 0.9 ps (ring) in route 4 | `make check_clock_tree` |
| SLVT share | at most 35% of cells | 6.9%; flops and clock cells all LVT | `make check_vt` |
| Routing layers | signals through M7, M8 and M9 for power | signals on M2 to M7, 0 router violations | sign-off `routing`, floorplan check |
| IR drop | within 2% per rail | 1.01% VDD (7.0 mV), 0.67% VSS, estimate | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | 0 markers outside the stock rules; LVS clean | sign-off `drc`, `lvs` |
| Power | | 59.2 mW, estimate (typical-only SRAM views) | sign-off `power` |
| Model timing | views within 10 ps of the layout | FF within 10 ps; SS 21 arcs off, up to 15.3 ps; TT 2 arcs (open) | `make check_model_timing` |
| Abutted pair | setup and hold at SS and FF, 20 ps hold margin | worst hold +97.6 ps (FF), worst setup +240.2 ps (SS) | `make check_abutted_pair` |
| Coverage | 90% of lines and branches | 99.3% lines, 98.2% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 93.3% of all, 100% of control | sign-off `mutants` |

`LANES` is 4. Synthesized cell counts were 38,105 at three lanes, 40,381 at
four, 43,671 at five and 45,803 at six. Only three and four lanes can meet
their throughput targets (see the specification, "Image schedule and
throughput"), and four comes nearest to 50,000. The placed count stays under
the estimate; it is reported, not padded.

## What is closed and what is open

Closed:
- Specification, interface description, integration notes and the review
  table (`doc/`), with the protocol's rules from the Murphi models.
- Bit-exact reference model with its vector generator and a cycle model of
  the sampling (`model/`, `tests/cases/`).
- Full RTL at four lanes and a top-level testbench of ten runs; coverage and
  mutants pass.
- Constraints by mode, synthesis, equivalence, and the flow through clock
  tree, routing and GDS on the designed L floorplan with 16 scan chains.
- The whole sign-off: SIGNOFF PASS on the routed layout, all 28 checks.
- The project's own checks: scan shift through every chain, four-state
  reset simulation, Vt mix, clock tree, floorplan rules, and the abutted
  pair.

Open (`signoff/pending`):
- The SS view's port timing differs from OpenSTA's timing of the extracted
  layout by up to 15.3 ps on 21 input arcs, and the TT view on 2 (limit
  10 ps). The views' writer counts about 12 ps more where a cell has two
  inputs on one net.
- Registration of a dim image shifted by 4 pixels lands on a wrong peak
  (listed as a known miss in the model's checks).
- Two mutants survive (an age-compare bit of the bank arbiter and one lane's
  free flag); they need sharper tests.
- One copy is simulated; synchronizer skew in the reset handshakes is not
  exercised by simulation.
- The LEF's L outline uses an OVERLAP layer, which the platform's technology
  LEF leaves out; a chip flow must define it to see the L.

Flat timing across a hierarchy does not apply: the block is one level.

## RTL freeze

The RTL is frozen at commit `3794810`, the last commit that changed `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test,
and are listed here. The outline is frozen with it:

| Item | Value |
|---|---|
| Die polygon (um) | (0, 0) (0, 134.190) (150.120, 134.190) (150.120, 87.210) (214.488, 87.210) (214.488, 0) |
| Bounding box | 214.488 x 134.190 um, width to height 1.60 |
| Notch | 64.368 x 46.980 um (30.0% of the width, 35.0% of the height) |
| Die area over the L | 25,758 um2 |
| Core | the die less 1.08 um on every side; 25,010 um2 over the L |
| Utilization | sized to 52% from the synthesized netlist's cells and the macros; 54.8% at the floorplan with scan flops, 57.7% routed |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cie.sv` is the top |
| `tb/` | top-level testbench and its file list; `tb/unit/` unit benches |
| `model/` | reference model, vector generator, cycle model |
| `tests/cases/` | generated vectors (by `python3 model/gen_cases.py`) |
| `protocol/` | Murphi models of the sampling protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree, routing and view scripts |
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
| `make ci` | bench, coverage and mutants in sign-off, synthesis, placement, equivalence, early sign-off, floorplan, scan, Vt and reset checks |
| `make gds` | the flow to the routed, filled layout and its GDS in `build/cie/final` |
| `make signoff` | rebuild to GDS, the whole sign-off, then the project's own checks |
| `make views` | Liberty views at SS, TT and FF and the LEF abstract |
| `make bench` | `signoff run signoff/cie.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make lanes` | synthesis, and cell counts at three to six lanes |
| `make place`, `make picture` | the flow through detailed placement, and the picture |
| `make model` | the Murphi model checks, outside CI |
| `python3 model/cycle_model.py` | S and P by lane count |

`build/` holds every result; it may be a link to a cache folder.
