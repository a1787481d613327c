Release 3.2: SRAM clock gating and power recovery
=================================================

Release 3.2 is release 3.1 with a clock gate in front of each SRAM and its
scan chains taken leaf by leaf after the clock tree. Its RTL is release
1.1's patched copy with ``eco/sram_clock_gating/rtl.patch`` applied after
it (``make power_src``), synthesized at 888.88 ps by ``make power_synth``
(40,216 cells without the macros, against 41,204 for release 3.1's RTL),
and laid out in release 3.0's outline with its pin file, macro row, grid
and settings and release 3.1's spare plan (``flow/config_power.mk`` takes
``flow/config_spare.mk``). The layout takes about 1.5 minutes to GDS
(``make gds_power``) at 4 or 8 threads, with the same result at both.
Power figures rest on the SRAMs' typical-only views and are estimates.

Where the power went (release 3.1)
----------------------------------

``make power_breakdown`` recomputes every instance's power of a sign-off
run with that run's libraries, layout, TT parasitics and workload activity
(equal to the run's own table to the nanowatt), then again with the data
pins of the registers and macros held still, which leaves their clock pin
part. On release 3.1's sign-off run in sign-off 9 (59.35 mW):

::

   kind                 instances      mW      %
   macro clock pins             8  24.235   40.8
   macro data pins              8   0.336    0.6
   macro leakage                8   1.031    1.7
   macro fixed figures          8  16.000   27.0
   clock tree buffers         450   2.833    4.8
   clock gates                119   0.118    0.2
   register clock pins       8157   4.056    6.8
   register other pins       8157   2.807    4.7
   hold buffers              6481   1.265    2.1
   spare cells                605   0.076    0.1
   combinational logic      35391   6.529   11.0
   cell leakage             51203   0.059    0.1
   total                           59.347  100.0

By unit (mW, fixed figures left out; logic cells without a unit in their
name are counted with the unit that their fan-out reaches):

::

   unit            registers  reg clock  uW/reg clock  uW/reg all  logic  macros   total
   u_coord_in            427      0.565         1.324       1.822  0.289   0.000   1.068
   u_core_config          99      0.135         1.359       1.361  0.001   0.000   0.136
   u_loader            1,523      0.673         0.442       0.909  0.438   0.000   1.836
   u_registration      3,350      1.176         0.351       0.626  2.052  12.137  16.851
   u_result_out          278      0.384         1.381       1.701  0.439   0.000   0.913
   u_ring_node           183      0.023         0.123       0.134  0.004   0.000   0.029
   u_sampling          2,287      1.092         0.478       0.859  2.694   0.000   4.764
   u_bank0 to u_bank3      0      0.000             -           -  0.113  12.433  13.061
   clock tree              -          -             -           -  2.833       -   2.836
   hold buffers            -          -             -           -  1.265       -   1.266

Each macro's clock pin toggled at 2.2523 per ns, every edge of ``clk``,
and drew 3.029 mW whether or not ``ce_in`` was high. The duty cycle of
``ce_in`` over the workload's steady window (6,723 to 12,601 ns) against
the plan's estimate:

::

   macro                ce_in duty   plan   clock pin mW   at the duty
   u_bank0                   76.8%    82%          3.029         2.325
   u_bank1                   78.6%    82%          3.029         2.381
   u_bank2                   77.6%    82%          3.029         2.351
   u_bank3                   78.9%    82%          3.029         2.391
   u_transpose0              46.7%    58%          3.029         1.413
   u_transpose1              30.9%    39%          3.029         0.937
   u_template0               11.6%    19%          3.029         0.351
   u_template1               15.5%    19%          3.029         0.469

The plan counted its accesses over 1,323 cycles an image; the window here
includes the cycles between images in which the registration unit waits,
so every measured duty is lower. Gates that open exactly with ``ce_in``
save 11.6 mW of macro clock power (24.235 to 12.618 mW) against the plan's
10.1 mW, which gives about 47.7 mW before anything else changes and a
margin of about 2.3 mW to the 50 mW goal.

SRAM clock gates in the RTL
---------------------------

Each SRAM wrapper now holds a ``cie_clock_gate`` (ICGx1 in the RTL) ahead
of its macro, its scan input tied low and its enable ANDed with not
``scan_en``, and asserts in every functional cycle out of reset that the
gate's enable equals the macro's ``ce_in`` (the specification's "SRAM clock
gating"). The transposes and templates pass their own enable; the banks
take ``write_now`` or any lane's request for the bank from the arbiter
(``bank_clock_enable``), off the grant logic. ``make power_bench`` runs the
sign-off bench's twelve runs on the patched copy: 12 of 12 pass, and the
assertion never fired. With the bank gate held open (the
``bank_gate_always_open`` fault: ``bank_clock_enable[b] = 1``) the
workload run still prints ``BENCH PASS`` but the simulator exits 1 on the
assertion:

::

   ERROR: .../rtl/cie_sram_256x128.sv:42: cie_sram_256x128: clock enable 1, macro enable 0

Synthesis gave 40,216 cells against 41,204 for release 3.1's RTL, with the
same settings. The assertion is outside synthesis, so the difference is
the synthesizer's own response to the changed bank enable logic; its
estimated worst path moved from a lane (-98.7 ps) to FFT engine A's first
multiplier (-149.0 ps), both repaired in layout.

Layout runs
-----------

Every run below is the whole flow to GDS with ``flow/config_power.mk`` as
it stood; the results are the flow's own at the final stage (SS setup,
hold at SS and FF) and the global route's edges over. The SRAM window is
``make check_clock_tree CLOCK_SRAM_WINDOW=10`` on the final DEF and SPEF:
each SRAM clock pin against the mean latency of ``clk``'s registers.

::

   run  change                                      setup  hold SS/FF  edges over  SRAM pins at SS (ps)
   1    ICGx4, gates beside their pins; the tree                                   +8.7 to +16.7 (depth report)
        builder adds a BUFx12 after each gate
   2    1, latency -12 ps at the gates               +25.3  28.9/ 4.6       5       -2.3 to +8.1 (depth report)
   A    2, escape bands on the gcell grid            +19.8  29.2/12.9       4
   T1   A, soft blockages 24 um above all three     +33.1  28.8/12.3       9
        channel mouths
   C    A, 24 um above the east bank channel only   +15.4  30.6/13.2       1
   D    A, placement density 0.58                   +15.9  32.8/12.5       6
   E    A, 12 um above the east bank channel        +13.1  26.0/13.2       0       -6.5 to +10.8
   F/G  E, latency -24 and -32 ps                   as E                          as E
   H    E, gate drives its pin alone, no latency    +15.3  30.6/12.6       0       +11.3 to +22.5
   I    H, latency -30 ps                           +20.5  27.0/11.8       0       -2.6 to +9.8
   J    I, chains taken leaf by leaf                +18.4  37.1/13.9       0       -3.3 to +10.0
   K/L  J, latency -34 to -36 ps                    as J                          as J
   M    J with ICGx5 on all eight                   +24.2  28.3/12.8       0       -13.0 to -9.8
   N-Q  M, other latencies, or none (P)             as M (P: +9.9 to +15.8)
   R    J, four late gates ICGx5 after the tree     +10.6  37.0/13.2       0       -3.4 to +6.8

Run 1 placed the gates at the north end of their pin edges, but the tree
builder put a BUFx12 of its own after each gate and balanced the pair as
one sink, which left six SRAM pins more than 10 ps after the registers
(the clock depth report failed). A latency target at the gates' clock pins
moved them earlier (run 2). Its hold at FF, +4.6 ps in the flow's report
and +7.6 ps in a sign-off slack run, was a scan input port into its
chain's first register; later runs kept 11.8 ps or more. Global routing then ended with 4 or 5 gcell edges a
track over, all with free tracks, beside bank 2's pins in the east bank
channel, 14 to 22 um above its mouth: this netlist put about 440 lane
registers into that channel, where release 3.1's had FFT engine A's. Soft
blockages above all three mouths moved the cells into the upper channels
and 9 edges over the top of bank 0; over the east channel alone, 24 um
left one edge at bank 3's lower corner and 12 um left none (run E). The
escape bands' inner edges were moved onto the 0.57 um gcell grid from run
A on, so the corner gcell that held release 3.1's one M4 edge over is
wholly inside the east band; no edge is over there in any later run.

The clock tree check with the SRAM window, written for this release,
failed run E at +10.8 ps; the clock depth report, which reads the latest
arrival rather than the midpoint of early and late, had passed run 2. Any
latency from -12 to -36 ps gave the same tree (runs F, G, K, L), so the
target moves the gates' branches in steps, not by the value given. With
the gate's net kept from the tree builder, each ICGx4 drives its pin
alone (run H); with -30 ps the pins came to -2.6 to +9.8 ps (run I). After the chains were reordered (run
J) the upper transpose buffer sat at +10.0 ps. ICGx5 on all eight moved
the whole set early (run M) or late (run P) as one, so run R keeps ICGx4
and swaps the four latest gates (bank 0, bank 1, the upper transpose and
template buffers) to ICGx5 after the tree, which brings every pin within
-3.4 to +6.8 ps at SS and -5.5 to +6.0 ps at FF. Run R is release 3.2.

The gates of runs H to R stand just outside their macros' halos at the
north end of the pin edge, 0.5 to 2.5 um from the pin, and their pin
slews are 52 to 63 ps at SS, against the macro's 227 ps table.

Scan chains by clock leaf
-------------------------

In run I, 6,564 hold buffers were placed, and 5,629 of them fed only scan
inputs. Tracing each scan link back to its launching register:

::

   link                                   buffers on the link     links
                                          0      1      2     3+
   both registers on one clock leaf    2684    486      0      0
   registers on two leaves              961   3220    517     63

So the links between leaves, where the skew between two leaves meets the
15 ps hold margin of repair, took most of the buffers. The chains were
stitched by location before the tree existed. ``flow/scan_reorder.tcl``
now runs after the tree and before hold repair: each chain keeps its
registers, its first and its last, and takes the rest leaf by leaf (757
leaf groups over the 16 chains, 4,996 scan inputs moved). Run J:

::

   link                                   buffers on the link     links
                                          0      1      2     3+
   both registers on one clock leaf    6713    660      0      0
   registers on two leaves              211    462     65      5

   hold buffers 6,564 -> 2,855, placed cells 50,402 -> 46,705

Sign-off on both layouts with the same workload (signoff 1 on run I,
signoff 2 on run J) measured 48.167 and 47.720 mW: the reorder saves
0.45 mW. Run J's 2,855 hold buffers draw 0.94 mW; the first gated layout's
6,593 drew 1.22 mW (breakdowns below). The scan check, the shift run
(every chain), the spare check's chain rule and the floorplan check's
chain rules pass on the reordered chains (``make project_checks_power``).

Other recoveries read from the breakdown
----------------------------------------

- Register groups. The loader (1,523 registers, 0.442 uW of clock pin
  each), the sampling unit (2,287, 0.478 uW) and the registration unit
  (3,350, 0.351 uW) are already behind their clock gates for most of the
  workload; a register clocked in every cycle draws about 1.33 uW here.
  The ungated groups are the coordinate input (427, 1.324 uW) and the
  result output (278, 1.381 uW), which stream in every image of the
  workload, and the core configuration (99 registers, 0.135 mW in all).
  Gating the configuration registers would save at most 0.13 mW and needs
  an RTL change in the configuration unit; it was not made.
- Macro data and address inputs. The eight macros' data pins draw
  0.336 mW in release 3.1 (0.357 mW in release 3.2), clock pin left out,
  so holding their inputs in idle cycles could save at most about a third
  of a milliwatt; it was not made.
- Leakage is 1.03 mW of macros and 0.06 mW of cells; no Vt recovery was
  planned or made.

Closing run
-----------

Release 3.2's layout is run R, from commit ``720835e``. Its sign-off run
(``signoff run -j 7 signoff/cie_power.toml --record``, 33 minutes, beside
the lock, with ``make project_checks_power`` at 4 threads beside it for
its first 17 minutes and CI from minute 7; one commit of documents,
``cda5aa6``, landed in the checkout during it):

::

   PASS  slack        33 of 33 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   figures: ... power_mw=47.69 period_ns=0.88888 setup_slack_ns=0.016119 hold_slack_ns=0.012895 ...
   SIGNOFF PASS cie_power: 30 passed; not applicable: frozen, antenna, levels, record

Its worst paths (``make signoff_paths SIGNOFF_PATHS_NAME=cie_power``):

::

   func setup SS: slack +16.1, class registration_other
     start  u_registration.neighbour[0][1]$_DFF_P_
     end    u_registration.g_axis[0].u_divider.aligned_divisor[20]$_DFF_P_
   func hold SS: slack +35.5, class registration_other (a scan link)
   func hold FF: slack +12.9, class lanes
     start  u_sampling.g_lane[3].u_lane.entry_index[2]$_DFF_P_
     end    u_sampling.g_lane[2].u_lane.request_address[20]$_DFF_P_ (SI)

The SRAM gate enables by path class at SS (``make classes_power``): +217.7
ps at placement (ideal clocks) and +85.5 ps on the final layout with
extracted parasitics, the worst from the registration unit's state into
the upper transpose buffer's gate; the bank gates' request paths are not
the worst of the class. The grant loop is at +52.2 ps on the final
layout, as in release 3.1.

The project's checks (``make project_checks_power``, 17 minutes) all
passed: equivalence of the final netlist (EQUIVALENT), spare check and
both its faults, skew runs 288 of 288 and array bench 9 of 9, scan shift
through the 16 chains, four-state reset run, SLVT 6.7%, clock tree with
the SRAM window, floorplan 132 of 132, pin order, model checks A (0
faults at SS, TT and FF) and B, shift views with ``--srams-unclocked``,
integration SDCs. The clock tree of ``clk`` (SS, from the port; FF in
brackets):

::

   insertion 252.7 (145.7) ps, skew over registers and macros 24.3 (17.8) ps,
   500 buffers, 127 gates; pass-through registers within 3.1 (3.4) ps

   SRAM clock pin           latency SS  offset SS  slew SS   offset FF  slew FF
   u_template1                   241.1       -0.1     62.2        -3.6     29.9
   u_transpose1                  241.1       -0.2     62.1        -3.7     29.8
   u_template0                   248.0       +6.8     52.8        +6.0     26.5
   u_transpose0                  247.2       +6.0     51.8        +5.3     25.5
   u_bank0                       245.0       +3.8     52.1        +3.1     25.7
   u_bank1                       245.6       +4.3     52.4        +3.8     26.1
   u_bank2                       237.8       -3.4     62.0        -5.5     29.7
   u_bank3                       237.8       -3.4     62.4        -5.4     30.3

Power after
-----------

``make power_breakdown POWER_RUN=build/signoff/cie_power`` on the closing
run, against release 3.1 (mW):

::

   kind                   3.1      3.2   change
   macro clock pins    24.235   12.621  -11.614
   macro data pins      0.336    0.357   +0.021
   macro leakage        1.031    1.031    0
   macro fixed figures 16.000   16.000    0
   clock tree buffers   2.833    3.018   +0.185
   clock gates          0.118    0.187   +0.069
   register clock pins  4.056    4.045   -0.011
   register other pins  2.807    2.861   +0.054
   hold buffers         1.265    0.928   -0.337   (6,481 -> 2,817 buffers)
   spare cells          0.076    0.078   +0.002
   combinational        6.529    6.500   -0.029
   cell leakage         0.059    0.064   +0.005
   total               59.347   47.690  -11.657

Each gated macro's clock now toggles exactly at its ``ce_in`` duty (bank
0: 1.729 of 2.252 toggles per ns, 76.75%), so the macro table of the plan
holds: banks 2.33 to 2.39 mW, the upper and lower transpose buffers 1.41
and 0.94 mW, the templates 0.35 and 0.47 mW. The gates themselves
(ICGx4 and ICGx5) and their larger clock branch cost 0.25 mW of clock tree
and gates. The goal is 50 mW; release 3.2 is at 47.69 mW (estimate), 2.31
mW inside it, of which the macro gates give 11.61 mW and the chain order
about 0.45 mW.

Idle power
----------

``make idle_power`` loads the configuration over the ring (OFFSET_OVERRIDE
0, CONTROL 1, read back, STATUS configured), then runs both clocks with no
image and no coordinates for 9,000 core cycles, and computes power at TT
with the sign-off TT SPEF. Every pin of the netlist has the simulation's
activity (0 of 199,164 without).

::

   idle, per copy (mW)          release 3.1   release 3.2
   SRAM clock pins                   24.210         0.000
   SRAM leakage                       1.031         1.031
   clock tree                         1.967         2.030
   registers                          2.535         2.533
   other                              0.028         0.033
   instances                         29.771         5.628
   with the SRAMs' fixed figures     45.771        21.628
   four copies, with fixed figures  183.09         86.51

Idle, the SRAMs are never accessed, so their gates stay closed. The fixed
figures (3 mW a bank, 1 mW a small macro) are the specification's own
and are counted as on the workload.

Not checked, and open
---------------------

- ``make signoff`` with release 3.2 in its chains was not run in this
  work; release 3.2 was signed off and checked by the runs above.
- The four late gates' ICGx5 and the latency target were set from the
  measured pins of this layout; a new placement would be measured again by
  the same check.
- The SRAM gate enables have +85.5 ps at SS, but the bank gates' own
  request paths were not reported apart from their class.
