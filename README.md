# Mercedario-CIE

Mercedario-CIE is a cluster registration and intensity extractor for one dye
channel of a sequencer's image-analysis chip. It takes a 64x64 tile of 16-bit
pixels with its template spectrum, finds the tile's offset against the
template to 1/32 pixel with a 16x16 FFT correlation and a parabolic fit, and
samples the tile at up to 2,048 cluster coordinates by bilinear
interpolation, giving one 16-bit intensity per cluster. It is hardened on
ASAP7 as one flat hard macro, `cie`, with eight SRAM macros, for 1.125 GHz at
SS (0.63 V, 100 C) with 5% OCV, in an L-shaped outline, and as a second
speed grade at 1.25 GHz on the same footprint. The chip places four
copies abutted west to east; the coordinate stream and the register ring pass
through each copy.

![Floorplan](runs/cie_floorplan.png)

The floorplan of release 1.1's layout: the four pixel banks along the north
edge against the notch wall, the two template and two transpose buffers
stacked two high west of them, the standard cells in blue, the notch for the
chip's thermal sensor, and the pins by interface. The routed view is
`runs/cie_routed.png`, the placement density `runs/cie_placed.png` (both of
release 1.0, which the ECO changes in 35 cells). Release 2.0 keeps the
floorplan, macros and pins and has a placement and routing of its own
(`runs/cie_1250_floorplan.png`, `runs/cie_1250_routed.png`).

**Status.** Two releases are signed off, one for each speed grade, in
sign-off 7: `make signoff` from a clean checkout of commit `8570663` with an
empty build folder (record `runs/signoff_7.rst`, figures in
`runs/signoff.csv`), which gives SIGNOFF PASS for all three sign-off
configurations and passes every project check on the layouts of releases
1.1 and 2.0. It reproduced sign-off 6 (commit `7cdde6e`,
`runs/signoff_6.rst`) figure for figure, with the project checks added
since: a row of mixed grades, release 2.0's reset check at 800 ps and
release 1.1's final-netlist proof.

- Release 1.1, the 1,125 MHz part: release 1.0's layout with a functional
  ECO of the reset handshake between the ring node and the core
  (`eco/reset_handshake`, `runs/eco_1.rst`), signed off with
  `signoff/cie_eco.toml`. Its hand-off is `make handoff_eco`.
- Release 2.0, the 1,250 MHz part: release 1.1's RTL synthesized and laid
  out afresh with the core clock at 800 ps, on release 1.1's outline, pin
  order and pin shapes (`runs/speed_1250.rst`), signed off with
  `signoff/cie_1250.toml`. Its hand-off is `make handoff_1250`, and its
  release run passes (`runs/release_3.rst`).
- Release 1.0 (`signoff/cie.toml`) passes the sign-off command too, but is
  not released: two ring resets 1 to 3 ring cycles apart can leave an
  image with a cleared configuration.

The releases and their open items are in `doc/release.rst`.

## Targets and results

Both grades' figures come from sign-off 7 (commit `8570663`), equal to
sign-off 6's: release 1.1's under `cie_eco` and release 2.0's under
`cie_1250` in `runs/signoff.csv`, and the project checks of the same run
on each layout. Release 1.1's
layout and figures came out as in sign-off 5 (`runs/signoff_5.rst`).
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Release 1.1, 1,125 MHz | Release 2.0, 1,250 MHz | Source |
|---|---|---|---|---|
| Clock, core | 1,125 MHz (2.0: 1,250 MHz) at SS with OCV | setup slack +19.7 ps at SS, TNS 0 | setup slack +19.6 ps at SS, TNS 0 | sign-off `slack` |
| Hold | at SS and FF, 8 ps uncertainty; 10 ps at FF for abutted copies | +29.5 ps at SS, +13.1 ps at FF | +30.4 ps at SS, +12.8 ps at FF | sign-off `slack` |
| Image period x lanes | at most 6,400 cycles | 1,323 x 4 = 5,292 | 1,323 x 4 = 5,292 | bench `workload` |
| Latency, no conflicts | at most 16 cycles | 13 | 13 | bench `latency` |
| Cells | about 50,000 placed | 49,146 placed; 41,204 synthesized | 49,651 placed; 41,519 synthesized | sign-off `placement`, `size` |
| Utilization | 52% at the freeze | 58.5% routed with taps | 58.8% routed with taps | `make utilization` |
| Outline | L, 1.6:1, notch 30% x 35% | die 214.488 x 134.190 um, notch 64.368 x 46.980 um, as frozen | the same; LEF byte for byte release 1.1's | `make check_floorplan`, `check_footprint_1250` |
| Clock tree | insertion at most 350 ps, skew within 80 ps | clk 229.9 ps and 27.5 ps at SS; ring_clk 74.4 ps and 2.3 ps | clk 231.1 ps and 48.6 ps at SS; ring_clk 78.9 ps and 2.0 ps | `make check_clock_tree` |
| Pass-through registers | one branch, within 15 ps | within 3.2 ps (coordinate), 0.9 ps (ring) at SS | within 2.6 ps (coordinate), 0.8 ps (ring) at SS | `make check_clock_tree` |
| SLVT share | at most 35% of cells | 4.8% (2,356 of 49,146) | 13.7% (6,816 of 49,651) | `make check_vt` |
| Routing layers | signals through M7, M8 and M9 for power | signals on M2 to M7, 0 router violations | signals on M2 to M7, 0 router violations | sign-off `routing` |
| IR drop | within 2% per rail | 0.86% VDD, 0.61% VSS, estimate | 1.07% VDD, 0.86% VSS, estimate | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | 0 markers outside the stock rules; LVS clean | 0 markers outside the stock rules; LVS clean | sign-off `drc`, `lvs` |
| Power | | 59.1 mW at TT on the workload, estimate | 64.0 mW at TT on the workload, estimate | sign-off `power` |
| Model timing (check A) | views within 10 ps of the layout | 0 of 618 arcs off at SS, TT and FF | 0 of 618 arcs off at SS, TT and FF, worst 3.8 ps | `make check_model_timing` |
| Abutted pair (check B) | setup and hold at SS and FF | coordinate links hold +99.7 ps at FF, setup +326.0 ps at SS; ready setup +232.7 ps at SS; scan links hold +82.0 ps at FF | coordinate links hold +93.8 ps at FF, setup +286.7 ps at SS; ready setup +180.6 ps at SS; scan links hold +81.4 ps at FF | `make check_abutted_pair`, `check_abutted_pair_shift` |
| Shift views | scan arcs present, within 10 ps of the layout | all 16 chains, worst 1.4 ps at SS | all 16 chains, worst 1.0 ps at SS | `make check_shift_views` |
| ECO targets | at most 180 cells added, 170 removed, 500 nets rerouted, none moved | 35 added, 28 removed, 105 rerouted, 0 moved; LEF and pin order equal to release 1.0's | not an ECO | sign-off `frozen`, `goals` |
| Coverage | 90% of lines and branches | 99.1% lines, 98.0% branches | 99.3% lines, 98.2% branches (bench at 800 ps) | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 100% of all (30 of 30), 100% of control | 100% of all, 100% of control | sign-off `mutants` |

Cell counts are given three ways. The synthesis report (`cells.rpt`)
counts the eight macros: 40,468 for release 1.0's RTL, 41,212 for release
1.1's at 888.88 ps and 41,527 for release 2.0's synthesis at 800 ps.
Sign-off's `synth_cells`, used above, leaves the macros out (40,460,
41,204 and 41,519), and its `size` note counts logic cells without buffers
and ties (41,298 for release 2.0). The placed counts include the tree and
repair buffers but not taps, fillers and decaps.

`LANES` is 4. Synthesized cell counts were 38,105 at three lanes, 40,381 at
four, 43,671 at five and 45,803 at six. Only three and four lanes can meet
their throughput targets (specification, "Image schedule and throughput"),
and four comes nearest to 50,000. The placed count stays under the
estimate; it is reported, not padded.

## What is closed and what is open

Closed:
- Specification, interface description, integration notes and the review
  table (`doc/`), with the protocol's rules from the Murphi models,
  including the configuration handshake across resets.
- Bit-exact reference model with its vector generator, a cycle model of the
  sampling, and the measured registration range (`model/`, `tests/cases/`,
  `runs/registration_range.rst`).
- Full RTL at four lanes; a top-level testbench of twelve sign-off runs; a
  four-copy array bench (`make bench_array`); coverage and mutants pass with
  no survivor.
- Constraints by mode, synthesis, a netlist step that rewrites gates with
  inputs on one net, equivalence, and the flow through clock tree, routing
  and GDS on the frozen L floorplan with 16 scan chains.
- Release 1.1: the reset handshake fixed at both ends as a functional ECO
  on release 1.0's routed database, with the LEF and pin order unchanged;
  the reset pairs of both domains pass at every spacing under synchronizer
  skew (`make eco_bench_skew`, 288 runs), and release 1.0's RTL fails them
  as recorded (`make eco_bench_skew_base`).
- Release 2.0, the 1,250 MHz grade: the trial of release 1.1's netlist at
  800 ps read by path class, the plan, and the closing run with synthesis
  at 800 ps (`runs/speed_1250.rst`); its constraints generated from
  release 1.1's (`constraints/cie_1250/`), its views and integration SDCs
  (`views/cie_1250/`, `constraints/cie_1250/integration/`), and a check
  that its LEF keeps release 1.1's outline and pin shapes
  (`make check_footprint_1250`). The locked bench passes at 800 ps.
- All three sign-off configurations: SIGNOFF PASS, with the release views,
  integration SDCs and generated constraints rebuilt equal to the
  committed ones and the planted faults caught.
- The project's own checks on the layouts of releases 1.1 and 2.0: scan
  shift through every chain, four-state reset, Vt mix, clock tree,
  floorplan and outline, pin order, both model checks in both modes, the
  shift views' scan arcs, the integration SDCs, and the synchronizer skew
  runs, the array bench and the four-state reset bench of release 1.1's
  RTL with the core clock at 888.88 ps and, for release 2.0, at 800 ps.
  Both final netlists are proved equal to the patched RTL.
- A row with a copy of each grade side by side, in either order, timed
  from the views at release 1.1's period in both modes (`make
  check_mixed_row`, in CI, and `check_mixed_row_shift`): worst hold 80.8
  ps at FF, worst setup 209.3 ps at SS (`runs/speed_1250.rst`). Such a row
  runs at 1,125 MHz at most.
- The handshake model's larger runs, which set the reset-length rule of
  the integration notes, as `make model-resets` with each recorded result
  asserted, in `make signoff`.
- Sign-off's register-level RTL comparison leaves 517 of 25,345 compare
  points of release 2.0 (507 of release 1.0) to 20,000 random cycles, most
  in the FFT multiplies and the template product and a few in the subpixel
  fit's divider and axis registers. The equivalence checker proves the
  final netlists of all three releases equal to the RTL with registers
  free, which covers that logic (release 2.0's in its project checks,
  release 1.1's by `make equivalence_eco_final`, both in `make signoff`,
  release 1.0's by `make equivalence` outside it), and `make
  equivalence_divider` proves the divider synthesized alone (verification
  notes, "Netlist against the RTL").
- Hand-off: `make handoff_1250` for release 2.0, `make handoff_eco` for
  release 1.1, `make handoff` for release 1.0 (`doc/release.rst`).

Open:
- Release 1.0 is not signed off (its `reset_repeat` miss); the chip team
  should take release 1.1.
- Releases 1.1 and 2.0 rely on each reset lasting at least 6 ring cycles
  once three resets follow each other, and on a core clock at least as
  fast as the ring clock (specification, "Resets"); the 100 ns minimum
  covers it. `make model-resets` runs those cases outside CI.
- The model's rule that a domain holds its acknowledgement low in reset is
  covered only by the four-state reset run on the netlist: no model
  property fails without it, and no planted fault removes it.
- The status snapshot check reaches inside the design, so it runs only in
  the skew runs, not in sign-off's bench. Some rules of the fix (the
  flag's wait for a low acknowledgement, the idle cycle after a far flag
  falls) are not seen by any bench run (`doc/verification.rst`).
- Global routing ends with gcell edges over the cut capacity, with tracks
  free: one (one track) for releases 1.0 and 1.1 at (54.2, 40) um where the
  west bank meets the lower transpose buffer, and 8 (11 tracks) for release
  2.0, all in five gcells at the same place. Detailed routing is clean in
  both. Three changes to the cut were tried for release 1.0
  (`runs/closure_1.rst`).
- Release 2.0 clocks its SRAMs 31 to 37 ps ahead of the registers (release
  1.1 within 10 ps), which the skew limit allows. The tree builder hung
  the SRAMs' own buffers one tree level higher than in release 1.0 (`make
  clock_depth_1250`, `runs/speed_1250.rst`); the layout was left so.
- Registration is right within half a pixel up to 1 1/4 to 2 1/4 pixels of
  shift depending on contrast, and not at all for spots 100 counts or less
  over the background (specification, "Registration range").
- The LEF's L outline uses an OVERLAP layer, which the platform's
  technology LEF leaves out; a chip flow must define it to see the L.
- The array bench gives all copies the same clock edges; skew between
  copies is covered only by the abutted-pair timing.

Flat timing across a hierarchy does not apply: the block is one level.

## RTL freeze

The RTL was frozen at commit `3794810`. Later RTL changes need a reason from
a report, a review or a failing test, and are listed here:

- `cie_registration`: the template product keeps rhe(q, 5) instead of
  rhe(q, 2), with the same saturation (commit `94e44b3`). The run record
  "Registration range of the model" found 114 and 132 of the 256 product
  bins saturated for workload and bright images, which then registered
  within half a pixel only up to 1/2 pixel of shift; with the new window,
  2 1/4 pixels.

- Release 1.1 changes `cie_ring_node` and `cie_core_config` only through
  the patch `eco/reset_handshake/rtl.patch`, applied to a copy in the build
  folder, so that `rtl/` still builds release 1.0. The reason is case L5
  of the review table and the model's counterexamples in
  `protocol/README.rst`.

- Release 2.0 changes no RTL: it is release 1.1's patched copy,
  synthesized against 800 ps (`runs/speed_1250.rst`).

The outline is frozen with it and stands in the flow as fixed figures:

| Item | Value |
|---|---|
| Die polygon (um) | (0, 0) (0, 134.190) (150.120, 134.190) (150.120, 87.210) (214.488, 87.210) (214.488, 0) |
| Bounding box | 214.488 x 134.190 um, width to height 1.60, 28,782 um2 |
| Notch | 64.368 x 46.980 um (30.0% of the width, 35.0% of the height) |
| Die area over the L | 25,758 um2 |
| Core | the die less 1.08 um on every side; 25,010 um2 over the L |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cie.sv` is the top |
| `tb/` | top-level testbench; `tb/array/` four copies; `tb/models/` the skewed synchronizer; `tb/unit/` unit benches |
| `model/` | reference model, vector generators, cycle model, registration range |
| `tests/cases/` | generated vectors (by `python3 model/gen_cases.py` and `model/gen_arbitration.py`) |
| `tests/faults/` | planted faults for the project's own checks |
| `protocol/` | Murphi models of the sampling protocol and of the configuration handshake across resets (`make model`) |
| `eco/` | functional ECOs: RTL and bench patches and their make targets |
| `constraints/` | SDC for the `func` and `shift` modes; `integration/` the chip team's copies; `cie_1250/` release 2.0's generated SDCs and its integration copies |
| `flow/` | netlist rewrite, floorplan, pin order, macros, power grid, scan, clock tree, routing, views and hand-off scripts; `speed_1250.mk` release 2.0's build |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of release 1.0, of the ECO and of release 2.0, locked limits, the ECO's frozen table and the pending list |
| `views/` | release 1.1's LEF and Liberty views, generated by `make eco_views`; release 1.0's Liberty in `views/release_1.0/`; release 2.0's LEF and Liberty in `views/cie_1250/`, by `make views_1250` |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, review table, verification, integration, release |
| `runs/` | run table, run records and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the asap7 platform, OpenROAD and OpenSTA,
Verilator, Yosys, KLayout's Python module and Python 3 with numpy.
Synthesis, place and route, simulation and equivalence run on the team's
tools, listed in `tools/README.rst`. `make model` also needs the Debian
package `rumur`.

## Commands

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: model checks and `make ci` |
| `make ci` | bench, coverage and mutants in sign-off on both RTLs, the array bench on both, the bench at 800 ps on release 2.0's description, synthesis, placement, equivalence, early sign-off, floorplan, pin order, scan, Vt and reset checks, and release 2.0's flow through global placement with its equivalence, early sign-off and pin order |
| `make gds` | the flow to the routed, filled layout and its GDS in `build/cie/final` |
| `make signoff` | release 1.0 to GDS and views and its sign-off, then the ECO, its views and its sign-off and the project's own checks on the ECO's layout, then release 2.0 to GDS and views, its sign-off and its project checks, then `make model-resets`; prints its run time |
| `make eco_release` | the ECO on release 1.0's routed database: synthesis, netlist difference, layout, views, frozen table |
| `make handoff_eco HANDOFF_RUN=NAME` | release 1.1's hand-off files in `build/handoff_eco` |
| `make handoff HANDOFF_RUN=NAME` | the hand-off files and their manifest in `build/handoff` |
| `make handoff_1250 HANDOFF_RUN=NAME` | release 2.0's hand-off files in `build/handoff_1250` |
| `make constraints_1250` | release 2.0's constraints, generated from release 1.1's with the core clock at 800 ps |
| `make synth_1250`, `gds_1250`, `views_1250`, `project_checks_1250` | release 2.0's synthesis, flow to GDS in `build/cie_1250/final`, views and integration SDCs, and project checks |
| `make trial_1250`, `make report_classes` | release 1.1's netlist through placement at 800 ps (`TRIAL_STAGE` goes further); setup by path class at a stage |
| `make check_footprint_1250` | release 2.0's LEF against release 1.1's: outline and every pin shape |
| `make views` | Liberty views at SS, TT and FF, shift views at SS and FF, the LEF abstract |
| `make bench`, `make bench_array`, `make bench_skew` | sign-off's bench, coverage and mutants; four copies; synchronizer skew (release 1.0's RTL) |
| `make eco_bench`, `eco_bench_array`, `eco_bench_skew`, `eco_bench_skew_base` | the same on release 1.1's RTL, and the skew runs on release 1.0's RTL with release 1.1's bench |
| `make synth`, `make lanes` | synthesis, and cell counts at three to six lanes |
| `make model`, `make model-resets` | the Murphi model checks, and the handshake model's larger runs with their recorded results, outside CI |
| `make check_mixed_row`, `check_mixed_row_shift` | a release 1.1 copy beside a release 2.0 copy, either order, SS and FF, functional and shift |
| `make report_clock_depth`, `clock_depth_1250` | each SRAM clock pin's arrival and clock cells, and the registers by clock depth, on release 1.0's or 2.0's final database |
| `make equivalence_divider`, `make equivalence_eco_final` | the subpixel fit's divider synthesized alone and proved equal to its RTL; release 1.1's final netlist against the patched RTL |

`build/` holds every result; it may be a link to a cache folder.
