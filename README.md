# Mercedario-CIE

Mercedario-CIE is a cluster registration and intensity extractor for one dye
channel of a sequencer's image-analysis chip. It takes a 64x64 tile of 16-bit
pixels with its template spectrum, finds the tile's offset against the
template to 1/32 pixel with a 16x16 FFT correlation and a parabolic fit, and
samples the tile at up to 2,048 cluster coordinates by bilinear
interpolation, giving one 16-bit intensity per cluster. It is hardened on
ASAP7 as one flat hard macro, `cie`, with eight SRAM macros, in an L-shaped
outline; the chip places four copies abutted west to east, and the
coordinate stream and the register ring pass through each copy.

![Routed layout of release 3.5 with its spare groups](runs/cie_grades_routed.png)

Release 3.5, one layout for both speed grades in the compact footprint:
the four pixel banks along the north edge against the notch wall, the
template and transpose buffers two high west of them, and the 56 spare
groups boxed and named. Releases 3.0 to 3.4 have the same outline, pins
and macro row (`runs/cie_compact_floorplan.png`,
`runs/cie_power_routed.png`); releases 1.1 and 2.0 share the larger
outline (`runs/cie_floorplan.png`, `runs/cie_1250_floorplan.png`).

## Releases

| Release | Part | Outline | Sign-off configuration | Status |
|---|---|---|---|---|
| 1.1 | 1,125 MHz; release 1.0's layout with the reset handshake ECO | 214.488 x 134.190 um | `signoff/cie_eco.toml` | signed off |
| 2.0 | 1,250 MHz; release 1.1's RTL laid out at 800 ps | the same, LEF byte for byte 1.1's | `signoff/cie_1250.toml` | signed off |
| 3.0 | 1,125 MHz; release 1.1's RTL in 80% of the bounding box | 191.808 x 119.88 um | `signoff/cie_compact.toml` | signed off |
| 3.1 | release 3.0 with 605 spare cells in its base layers, for metal-only fixes | as 3.0, LEF byte for byte 3.0's | `signoff/cie_spare.toml` | signed off |
| 3.2 | release 3.1 with a clock gate in front of each SRAM and scan chains ordered by clock leaf: 47.69 mW against 59.35 | as 3.0, LEF byte for byte 3.0's | `signoff/cie_power.toml` | signed off |
| 3.5 | release 3.3 with its pairing of coordinates with images, its register reads and its scan enable timing repaired | as 3.0, LEF byte for byte 3.0's | `signoff/cie_grades_1250.toml`, `signoff/cie_grades_1125.toml` | signed off at both grades |
| 3.4 | release 3.3 with two of its pairing faults, its register reads and its scan enable timing repaired; built at commit `b201277` | as 3.0, LEF byte for byte 3.0's | the same, at that commit | signed off at both grades; carries the pairing faults that 3.5 repairs |
| 3.3 | release 3.2 closed at 800 ps: one layout for the 1,250 MHz and the 1,125 MHz grade; built at commit `8a7f6e3` | as 3.0, LEF byte for byte 3.0's | the same, at that commit | signed off at both grades; carries the faults that 3.4 and 3.5 repair |
| 1.0 | 1,125 MHz, the first layout | as 1.1 | `signoff/cie.toml` | passes the sign-off command; not released (`reset_repeat`) |

Release 3.5's figures come from its recorded sign-off runs at both grades
in a clean clone of commit `797ef3f`, with the figures committed in
`5228a79`, and its project checks in the same clone
(`runs/stream_pairing.rst`); its hand-off and release runs, in a clean
clone of `5228a79`, passed at both grades beside the lock, with every
planted fault caught (`runs/release_9.rst`). Release 3.4's figures come
from its recorded runs in a clean clone of `9b18a6d`
(`runs/repairs.rst`) and its release runs (`runs/release_8.rst`).
Release 3.3's figures come from its recorded sign-off runs at both grades
and its project checks in a clean clone of commit `37b32c9`
(`runs/grades.rst`), and from its hand-off and release runs in a clean
clone of `8a7f6e3` (`runs/release_7.rst`). Releases 1.0 to 3.4 carry
faults in pairing coordinates with images that release 3.5 repairs, and
releases 1.0 to 3.3 also tear STATUS and LAST_OFFSET reads and time
`scan_en` in no mode (`doc/release.rst`). Release 3.2's come from its
sign-off run on the layout of commit `720835e` and its project checks
(`runs/power.rst`) and its release run (`runs/release_6.rst`). A whole
`make signoff` with release 3.2 in it, from a clean checkout of `490b84a`
alone on the machine, ran in 150 minutes and passed every release; one
with release 3.3, 3.4 or 3.5 in it was not run. The other figures below come from sign-off 9: `make signoff`
from a clean checkout of commit `5606ba9` (moved to `95adb88` during the
run) with an empty build folder, beside the locked limits, in 188
minutes. It gave SIGNOFF PASS for releases 1.0, 2.0, 3.0 and 3.1 and for the metal-only ECO
dry run, and passed every project check on the layouts of releases 1.1,
2.0, 3.0 and 3.1. Release 1.1's run failed only its `faults` check, on a
fault entry that the new skew run count stopped; with the entry fixed
(`95adb88`) that check passes. `runs/signoff.csv` came out equal to the
committed one (`runs/signoff_9.rst`). Release 3.1's layout work is in
`runs/spare.rst`, the dry run in `runs/metal_eco.rst`, release 3.1's
hand-off and release run in `runs/release_5.rst`; release 3.0's are in
`runs/compact.rst` and `runs/release_4.rst`. What each release changes for
the chip team and its own open items are in `doc/release.rst`.

## Targets and results

Figures that rest on the SRAMs' typical-only views are estimates: power,
IR drop, and the setup and hold of paths to and from the SRAMs.

| Target | Specification | Release 1.1 | Release 2.0 | Release 3.0 | Release 3.1 | Release 3.2 | Release 3.5, 1,250 MHz / 1,125 MHz |
|---|---|---|---|---|---|---|---|
| Core clock at SS with OCV | 1,125 MHz (2.0 and 3.5: 1,250 MHz) | setup +19.7 ps | setup +19.6 ps | setup +26.7 ps | setup +25.5 ps | setup +16.1 ps | setup +35.0 ps / +123.9 ps |
| Hold, 8 ps uncertainty | SS and FF; 10 ps at FF for abutted copies | +29.5 ps SS, +13.1 ps FF | +30.4 ps SS, +12.8 ps FF | +35.0 ps SS, +13.5 ps FF | +29.2 ps SS, +12.0 ps FF | +35.5 ps SS, +12.9 ps FF | +31.7 ps SS, +11.2 ps FF, both grades |
| Image period x lanes | at most 6,400 cycles | 1,323 x 4 | 1,323 x 4 | 1,323 x 4 | 1,323 x 4 | 1,323 x 4 | 1,323 x 4 |
| Latency, no conflicts | at most 16 cycles | 13 | 13 | 13 | 13 | 13 | 13 |
| Cells | about 50,000 placed | 49,146 | 49,651 | 50,066 | 50,598 and 605 spare cells | 46,073 and 619 spare cells | 47,407 and 619 spare cells |
| Outline | L, 1.6:1, notch 30% x 35% of the box | 28,782 um2 box, as frozen | the same | 22,994 um2 box (goal 22,950 to 23,050) | as 3.0 | as 3.0 | as 3.0 |
| Utilization, routed with taps | project ceiling (70%; 3.0: 78%) | 58.5% | 58.8% | 73.8% | 74.4% | 72.7% | 73.3% |
| Global routing | no edge over | 1 edge over, tracks free | 8 edges over, tracks free | 0 | 1 edge over (M4), tracks free | 0 | 3 edges 1 track over, tracks free |
| Clock tree, clk at SS | insertion at most 350 ps, skew within 80 ps | 229.9 ps, 27.5 ps | 231.1 ps, 48.6 ps | 226.8 ps, 29.3 ps | 232.9 ps, 24.7 ps | 252.7 ps, 24.3 ps | 254.6 ps, 29.0 ps |
| Pass-through registers | within 15 ps | 3.2 ps | 2.6 ps | 1.9 ps | 3.5 ps | 3.1 ps | 3.2 ps |
| SRAM clock pins | placed in the tree on purpose | within 10 ps of the registers | 31 to 37 ps early | -8.7 to +3.9 ps, 10 ps window checked | -0.6 to +3.6 ps, 10 ps window checked | behind gates; -3.4 to +6.8 ps SS, -5.5 to +6.0 ps FF, window checked | behind gates; -0.4 to +2.0 ps SS, -6.6 to +1.3 ps FF, window checked |
| SLVT share | at most 35% of cells | 4.8% | 13.7% | 5.3% | 4.9% | 6.7% | 8.3% |
| Routing | signals through M7, 0 router violations | pass | pass | pass | pass | pass | pass |
| IR drop, VDD / VSS | within 2% per rail | 0.86% / 0.61% | 1.07% / 0.86% | 0.77% / 1.07% | 0.74% / 1.11% | 0.83% / 0.98% | 0.50% / 0.72%; 0.45% / 0.65% |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass | pass | pass |
| Power at TT, workload | 3.2: at most 50 mW; 3.5: 53.6 mW / 50 mW | 59.1 mW | 64.0 mW | 59.3 mW | 59.35 mW | 47.69 mW | 51.37 mW / 47.94 mW |
| Model check A | views within 10 ps of the layout | 0 of 618 arcs off | 0 of 618 off | 0 of 618 off | 0 of 618 off | 0 of 618 off | 0 of 618 arcs off; shift views 0 of 718, with `scan_en` |
| Model check B, abutted pair | setup and hold at SS and FF | hold +99.7 ps FF | hold +93.8 ps FF | hold +90.8 ps FF | hold +92.3 ps FF | hold +92.6 ps FF | hold +93.9 ps FF at both periods |
| Coverage, mutants | 90% lines and branches; 85% / 70% mutants | 99.1% / 98.0%; 100% | 99.3% / 98.2%; 100% | as 1.1 (same RTL and bench) | as 1.1 | 99.1% / 98.0%; 100% | 99.3% / 98.3% at 800 ps, 99.1% / 98.1% at 888.88 ps; 100%, control 100% |

The cell counts are placed cells without taps, fillers and decaps, and
the spare cells of releases 3.1 to 3.5 are counted apart; the synthesized
count of release 1.1's RTL is 41,204 without the macros, and
`doc/release.rst` gives the other counts. `LANES` is 4: only three and
four lanes meet their throughput targets, and four comes nearest to
50,000. Release 3.2 places 46,073 cells, about 4,000 fewer than the
estimate, because its scan chains need 3,664 fewer hold buffers; nothing
was added to make up the count.

## Open

- Release 1.0 is not signed off (`reset_repeat`); the chip team takes
  release 1.1. Releases 1.1 to 3.0 need each reset to last 6 ring cycles
  once three resets follow each other, which the 100 ns minimum covers.
- Releases 1.0 to 2.0 keep gcell edges over the global router's cut
  capacity with tracks free (detailed routing clean); release 2.0's SRAMs
  are clocked 31 to 37 ps early, within the skew limit. Their layouts are
  released and were left so. Release 3.1 ends global routing with one
  edge 2 tracks over on M4, where a gcell straddles the corner of the east
  pin escape band, tracks free and detailed routing clean
  (`runs/spare.rst`); release 3.2 puts the bands' edges on the gcell grid
  and ends with none.
- Release 3.2's SRAM gate sizes (four ICGx5 after the tree) and latency
  target were set from its own measured clock pins; the configuration
  registers (0.13 mW) and the SRAMs' data pins in idle cycles (at most
  0.36 mW at 1,125 MHz) were not recovered (`runs/power.rst`).
- The metal-only ECO flow was run once, on the dry run's change
  (`runs/metal_eco.rst`); its spare flops keep their spare names, and only
  one spare flop is on `ring_clk`.
- The model's rule that a domain holds its acknowledgement low in reset is
  covered only by the four-state reset run; the status snapshot check runs
  only in the skew runs.
- Registration is right within half a pixel up to 1 1/4 to 2 1/4 pixels of
  shift, by contrast, and not for spots 100 counts or less over the
  background (specification, "Registration range").
- The LEF's L outline uses an OVERLAP layer, which the platform's
  technology LEF leaves out; the array bench gives all copies the same
  clock edges.
- Release 1.0's whole final-netlist proof (`make equivalence`) runs
  outside `make signoff`; releases 1.1 to 3.2 and the dry run are proved
  inside it.
- `make signoff` holds release 3.5 in its chains: chain A builds it,
  signs it off at 1,250 MHz and runs its project checks, chain B signs it
  off at 1,125 MHz. From the 150-minute whole run with release 3.2 and
  release 3.3's measured steps the run is expected to take about 190
  minutes; a whole run with release 3.3, 3.4 or 3.5 in it was not made.
- The pairing cases of lost coordinates run in the one-copy bench, with
  the beats left out at its west port; the array bench does not aim at an
  image lost whole. The bench's other weaknesses on the new cases are
  listed in the verification notes.
- Release 3.5's bench gained its seventh stream case, an image whose
  offset is still being measured when the image two after it arrives,
  after the recorded and release runs. With it the sign-off command's
  bench, coverage and mutant checks pass at 1,250 MHz (commit `7663b50`),
  and the template buffer flag fault that the case was written for stops
  CI; the whole sign-off of either grade was not run again
  (`runs/offset_pending.rst`). The case shows an early image start
  through its configuration only, since the workload's images share one
  template.
- Release 3.5's SRAM gates are ICGx5 at bank 0 and the upper transpose and
  template buffers, ICGx3 at banks 1 to 3 and ICGx4 elsewhere, sized from
  this layout's tree; the pins lie -0.4 to +2.0 ps from the registers' mean at
  SS and -6.6 to +1.3 ps at FF. Counting the clock gates' own clock pins, the
  tree's skew is 156.0 ps at SS, since each SRAM gate's clock pin lies
  about 85 ps before the registers by its own delay; over registers and
  macros it is 29.0 ps.
- Release 3.5 draws 51.37 mW at 1,250 MHz and 47.94 mW at 1,125 MHz,
  0.06 mW below release 3.3 and 0.87 and 0.79 mW below release 3.4;
  release 3.4's rise in the clock tree buffers, whose cause was not found,
  did not come back (`runs/stream_pairing.rst`). Its VSS drop at 1,250 MHz
  is 0.72% (release 3.4: 0.53%), at a clock leaf buffer at the top of the
  channel between banks 0 and 1, within release 3.2's 0.98%. Global routing ends with
  three gcell edges one track over, tracks free.
- A metal-only fix on release 3.5 finds every register output and
  constrained net at +30 ps or more at SS at 800 ps; a tap whose branch
  costs more than its net's slack (the dry run's 20 um branch cost 36 ps)
  still makes a fix a 1,125 MHz fix unless its own run passes at 800 ps
  (`doc/release.rst`).
- The shift files of releases 3.4 and 3.5, which time `scan_en`, were
  checked in OpenSTA with the SEQ library copies only.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the asap7 platform, OpenROAD and OpenSTA,
Verilator, Yosys, KLayout's Python module and Python 3 with numpy.
Synthesis, place and route, simulation and equivalence run on the team's
tools, listed in `tools/README.rst`. `make model` and `make signoff`, which
ends with `make model-resets`, also need the Debian package `rumur`.

## Commands

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: the model's tests and `make ci` |
| `make ci` | sign-off's bench, coverage and mutants on both RTLs, the array benches, the skew summary cases, the bench at 800 ps, synthesis, and the flows of releases 1.0, 2.0, 3.0, 3.1, 3.2 and 3.5 through placement with equivalence, early sign-off (not 3.1 to 3.5) and the floorplan, pin, scan, Vt, reset and spare checks, and release 3.5's pairing and ring runs, the pairing run also at three lanes |
| `make signoff` | every release and the metal-only ECO dry run rebuilt and signed off in two chains, with the project checks, then `make model-resets`; prints its run time |
| `make gds`, `make eco_release`, `make gds_1250`, `make gds_compact`, `make gds_spare` | the layouts of releases 1.0, 1.1, 2.0, 3.0 and 3.1 |
| `make views`, `eco_views`, `views_1250`, `views_compact`, `views_spare` | each release's LEF, Liberty, shift views and integration SDCs |
| `make handoff`, `handoff_eco`, `handoff_1250`, `handoff_compact`, `handoff_spare` | each release's hand-off files, with `HANDOFF_RUN=NAME` |
| `make project_checks_eco`, `project_checks_1250`, `project_checks_compact`, `project_checks_spare` | the project's own checks on a release's layout |
| `make check_spares`, `make metal_eco_report`, `make signoff_metal_eco_run` | release 3.1's spare check; the metal-only ECO of `eco/metal_dry_run/change.eco` on release 3.1's layout, and its sign-off |
| `make gds_power`, `views_power`, `project_checks_power`, `handoff_power`, `signoff_power` | release 3.2's layout, views, project checks, hand-off and sign-off |
| `make gds_grades`, `views_grades`, `project_checks_grades`, `handoff_grades`, `signoff_grades` | release 3.5's layout, views and both grades' integration SDCs, project checks at both periods, hand-off for each grade, and sign-off at both grades |
| `make grades_bench`, `grades_bench_repairs`, `grades_bench_lanes3` | the bench's runs on release 3.5's copy; its pairing and ring runs alone, which hold the cases of the RTL repairs, with the pairing run again on a three-lane copy; that run alone |
| `make trial_grades`, `classes_grades`, `tap_slack_grades`, `power_grades`, `idle_power_grades` | release 3.2's netlist at 800 ps; setup by path class with each SRAM gate's enable; the setup slack left for metal-only taps; power by kind and idle power at both grades |
| `make power_breakdown POWER_RUN=FOLDER`, `make idle_power IDLE_LAYOUT=FOLDER` | a sign-off run's power by kind, unit and macro; a layout's power with the clocks running and no traffic |
| `make signoff_paths SIGNOFF_PATHS_NAME=NAME` | the worst setup and hold paths of a sign-off run |
| `make trial_compact`, `picture_congestion`, `report_classes`, `report_units` | release 1.1's netlist on the compact outline to global routing; congestion by region; setup by path class; where each unit lies |

`doc/` holds the specification, interface, review table, verification
notes, integration notes and release notes; `runs/` the run table, run
records and pictures; `tools/` everything that names the team's tools.
`build/` holds every result and may be a link to a cache folder.
