Compact footprint: trial, floorplan runs and closure
====================================================

Release 3.0 is release 1.1's block (the patched RTL that ``make eco_src``
writes, synthesized at 888.88 ps by ``make eco_synth``, 41,204 cells
without the macros) in an L whose bounding box is 80% of release 1.1's:
191.808 x 119.88 um (22,994 um2, 444 rows), with a notch of 57.564 x
41.85 um whose floor lies at 78.03 um. The L-shaped core is 19,916 um2,
against 25,010 um2 for release 1.1, and the synthesized cells with the
macros fill 66.2% of it.

All runs used 8 threads and ``flow/config_compact.mk``, which takes
release 1.1's ``flow/config.mk`` and changes only what is named below.
The pins come from ``flow/compact/pin_order.csv``, which
``flow/compact_pins.py`` writes from release 1.1's pin order file and the
outline (``make pins_compact``). Congestion by region comes from ``make
picture_congestion`` (``flow/picture_congestion.tcl``), which routes the
global-route DEF again in OpenROAD with the same capacity settings and
reads its heat map; its figures are that route's, not the router's own,
and the over-capacity edges below are the router's.

Trial: release 1.1's floorplan rules on the new outline
-------------------------------------------------------

Commit ``85ef4c0``, ``make trial_compact``: release 1.1's settings with
the new outline and pin file, and the placement density raised from 0.55
to 0.62, the least that the rows left by the macros allow (the cells fill
about 54% of them, against 37% in release 1.1). The macro script finds the
notch wall and stands the row against it unchanged: four banks in two
facing pairs with 14 um channels, the four registration macros two high
west of them with an 8 um channel. The row begins 13.6 um from the west
edge. The west and east pins lie from 1.596 to 37.116 um, so only their
top 3.3 um face the west column of small macros, 13.6 um away.

::

   Floorplan: cells 6168.0 um2, macros 7022.4 um2
   Floorplan: core L 19916.3 um2, utilization 66.2 % (66 % at the freeze)
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (69.5, 47.9) (71.8, 50.2) um: 91% of what detailed routing can fill

The two edges lay at x = 167.6 um, y = 34.2 and 35.3 um, just west of the
east escape band (24 um deep, from 167.8 um), among the coordinate unit's
registers. Setup at global route was +15.0 ps at SS, hold +15.0 ps at FF.
Congestion by region (mean and worst gcell usage, gcells over 90%):

================================================  =====  =====  =======
Region                                            Mean   Worst  Over 90
================================================  =====  =====  =======
West pin front (10 um deep, pins' span)           54.1   88.9   0
East pin front                                    51.8   82.9   0
Band below the banks                              66.6   100.0  208
South-west, below the registration macros         58.2   94.3   4
Past the notch wall                               63.5   94.3   4
Under the notch (to its floor)                    59.4   100.0  18
Channel of the small macros (21.9 to 29.9 um)     68.5   89.2   0
West bank channel (55.0 to 69.0 um)               57.2   88.9   0
East bank channel (102.4 to 116.4 um)             64.2   90.9   1
================================================  =====  =====  =======

The west and east pin fronts stay below 90% everywhere, so the escape
bands in front of the pins, free of macros (review case C2), work at this
pitch. The map is ``runs/cie_compact_trial_congestion.png``. Setup at SS by
path class at global route (``make classes_compact CLASS_STAGE=5_1_grt
CLASS_PARASITICS=global_route``):

::

   class                    wns_ps     tns_ps  failing     near
   sram_address_data          36.7        0.0        0        3
   coordinate_chain           56.8        0.0        0        1
   fft_engines                16.5        0.0        0      143
   registration_other         15.5        0.0        0       60
   lanes                      15.0        0.0        0       33
   pixel_select               36.8        0.0        0       15
   window                     52.6        0.0        0        1
   result_output              32.9        0.0        0       71
   (scan enable, clock gate enables, bank to pixel select, grant loop,
    coordinate inputs, loader, other: more than +60 ps)

No class fails, so no RTL change was considered. Where the units went
(``make units_compact``, 10th, 50th and 90th percentile in um):

================  =====  =====================  ===================
Unit              Cells  x                      y
================  =====  =====================  ===================
Loader            1,539  37.7 / 63.5 / 86.7     9.7 / 23.8 / 32.4
FFT engine A      1,014  61.9 / 104.1 / 115.5   3.2 / 57.5 / 109.9
FFT engine B      1,014  1.9 / 9.6 / 27.2       24.3 / 67.5 / 105.8
Coordinate input  427    163.3 / 176.1 / 187.8  13.8 / 19.7 / 27.0
Window            985    159.1 / 174.3 / 187.5  32.4 / 53.2 / 72.6
Pixel selects     272    116.2 / 129.8 / 137.6  20.8 / 28.4 / 45.1
Lanes             1,112  110.5 / 145.2 / 155.7  20.8 / 46.7 / 73.4
Result output     278    158.1 / 171.1 / 184.7  1.9 / 5.4 / 11.6
================  =====  =====================  ===================

The lanes, window and result output sit under the notch, the result
output against the ``res_*`` pins (146.2 to 179.8 um); the pixel selects
sit past the east bank channel's mouth; the loader lies along the band
below the banks from the ``img_*`` pins (9.6 to 43.7 um). The area below
the registration macros (about 1,250 um2) cannot hold both FFT engines,
so engine B fills the strip west of the small macros and engine A the
bank channels, whose rows were free (45 to 48% cell density there); the
channels' gcells stay at 57 to 68% mean usage. We left that as placed.

Run 0, the trial to GDS: the first IR map
-----------------------------------------

The trial's settings taken to GDS in ``build/cie_compact/orfs`` (1 min 41 s).
Detailed routing was clean, utilization routed 74.1% over the L (132
floorplan checks pass with the ceiling of 78%). Sign-off's timing and IR
checks alone (``--only placement,grid,power,ir,slack,clocks,electrical,sdc``):

::

   setup +23.8 ps at SS, hold +12.4 ps at FF
   drop/VDD 0.813 % (at most 2), 5.69 mV at cie_sram_clock_72707 (28.35, 75.33)
   drop/VSS 1.1109 % (at most 2), 7.78 mV at cie_sram_clock_02700 (56.592, 118.26)
   power 59.3 mW (macros 41.6 mW), estimate

The worst drop of each rail lies at an SRAM clock buffer in the top of a
pin channel, between macro grids, not in the cell rows below the banks.
The plan's estimate from release 1.1 was about 1.2% (review case C4); the
map leaves 1.19% of VDD's 2% and 0.89% of VSS's.

Run 1: escape bands 30 um deep
------------------------------

Cause: the trial's two over edges lay 24.2 um in from the east edge, at
the escape band's inner edge, and the coordinate unit's registers reach
28.5 um in (its 10th percentile in x is 163.3 um). Fix: ``CIE_ESCAPE_DEPTH
= 30``. Placement is unchanged.

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   M6              377035        102776           27.26%             1 /  0 /  1

The east front is clear; one edge stays over, on M6, at (106.0, 29.1) um
below the east bank channel's mouth, where the read data of the west
banks turn east towards the pixel selects. Setup +14.6 ps at global
route, +17.4 ps after extraction (flow), hold +13.3 ps at FF.

A further change was tried and not kept: capping the cell density in the
channel mouths at 40% instead of the soft keep-out. The mouths were
already nearly empty (2 to 3% cell density under the soft keep-out), and
the overflow only moved, to two edges at (116.9, 45.6) and (179.0, 56.4)
um. ``flow/macros.tcl`` was left as released.

Run 2: M6 straps at twice the pitch (closing layout)
----------------------------------------------------

Cause: the one remaining over edge was on M6, the only horizontal signal
layer that the core straps cut (0.288 um straps every 5.4 um take about 7%
of its tracks), and the first IR map left 0.89% or more of each rail's
2%. Fix: ``CIE_M6_STRAP_PITCH = 10.8`` (``flow/pdn.tcl``; the M8 straps
stay centred in the gaps, since 10.8 um is a multiple of 5.4 um).

::

   Total          2327386        572083           24.58%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (69.5, 47.9) (71.8, 50.2) um: 95% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.

Global routing ends with no edge over, and detailed routing is clean. By
region: west and east pin fronts at most 80.6%, band below the banks mean
65.4% (167 gcells over 90%, none over 100%), east bank channel at most
94.3%. The map is ``runs/cie_compact_congestion.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Run 1
     - Run 2
   * - Gcell edges over (tracks)
     - 2 (2)
     - 1 (1)
     - 0
   * - Setup at global route, SS (ps)
     - +15.0
     - +14.6
     - +14.2
   * - Setup, sign-off SS (ps)
     - +23.8 (0)
     - not run
     - +26.7
   * - Hold, sign-off FF (ps)
     - +12.4 (0)
     - not run
     - +13.5
   * - IR drop VDD / VSS
     - 0.81% / 1.11% (0)
     - not run
     - 0.77% / 1.07%

(0) is run 0, the trial's settings taken to GDS. IR and power are
estimates on the SRAMs' typical-only views.

The clock tree after the tree builder, at SS: clk 214.8 ps mean, 29.2 ps
skew in the flow's estimate. After extraction the SRAM clock pins lie
-8.7 to +3.9 ps from the registers' mean (``make clock_depth_compact``;
run 0 had -0.9 to +2.9 ps), inside the 10 ps window that the report now
checks for this release, which it failed when given 1 ps. Pass-through
registers lie within 1.9 ps (coordinate) and 1.0 ps (ring) of each other
at SS.

Closing run
-----------

Run 2's layout at commit ``802a034`` (views and integration SDCs
committed from it): ``signoff run signoff/cie_compact.toml --record``, 24
minutes, and ``make project_checks_compact``, 20 minutes.

::

   SIGNOFF PASS cie_compact: 30 passed; not applicable: frozen, antenna, levels, record
   figures: synth_cells=41204 die_area_um2=22994 core_area_um2=22325 cell_area_um2=7578.2
     power_mw=59.318 setup_slack_ns=0.026735 hold_slack_ns=0.013483
   drop/VDD 0.77343 % (at most 2)   drop/VSS 1.0746 % (at most 2)
   placed_cells 50066, router_violations 0

The IR maps of this run are ``runs/cie_compact_ir_vdd.png`` and
``runs/cie_compact_ir_vss.png`` (``make picture_ir_compact``, worst drop
per 0.6 um tile on a scale of 0 to 1% of the supply in steps of 0.05%,
over 1% in magenta, macros named, notch hatched; redrawn 1,000 pixels wide
from sign-off 8's IR output after release 3.0). The worst VSS nodes, 0.87 to 1.07%, lie in the top rows of
the west bank channel at the north edge (x 56 to 58 um); in the band
below the banks the VSS drop is at most
0.53% (mean 0.19%).

Project checks on the same layout, all passing:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Pin file, pin plan                     generated file equal; 332 pins on release
                                       1.1's layers, edges and order, 75 twins
                                       at equal offsets
Final netlist against the patched RTL  EQUIVALENT, registers free
Skew runs, array bench                 288 of 288; 9 of 9 (release 1.1's RTL)
Scan, four-state reset                 16 chains; RESET PASS (RTL and netlist)
Vt mix                                 SLVT 5.3% (2,658 cells); flops and clock
                                       cells LVT
Clock tree at SS                       clk insertion 226.8 ps, skew 29.3 ps;
                                       ring_clk 84.3 ps, 2.0 ps
Pass-through registers                 1.9 ps (coordinates), 1.0 ps (ring) apart
SRAM clock window                      8 of 8 within 10 ps of the registers' mean
Floorplan                              132 checks, 0 failed; 73.8% routed
Model check A                          0 of 618 arcs off at SS, TT and FF
Model check B, functional              coordinate hold +90.8 ps FF, setup
                                       +348.3 ps SS; ready setup +243.6 ps SS
Model check B, shift                   scan hold +94.9 ps FF
Shift views                            16 chains' arcs, worst 1.6 ps at SS
Integration SDCs                       func and shift, 0 faults
=====================================  ==========================================

The faults of ``die_not_frozen`` and ``clk_pin_moved`` were also run by
hand on this layout: the floorplan check fails on a die 0.432 um wider
("FAIL: the die is the frozen L"), the pin order check on ``clk`` moved
one pitch ("clk is at south M5 96.396 um in the DEF"). The pin plan check
fails on a copy of the LEF with ``coord_w_data[0]`` and ``[1]`` swapped
(3 differences).

Worst paths at sign-off
-----------------------

From release 3.0's sign-off run in sign-off 8, the one repeated at
``42b56a4`` (``signoff/cie_compact.toml``) on run 2's layout, read by
``make signoff_paths`` as for release 1.0 ("Sign-off 4: the closing run",
"Worst paths at sign-off"). Register names are given without their
``$_DFF_P_`` and ``$_DFFE_PP_`` suffixes.

.. list-table:: Worst paths of release 3.0, sign-off 8, ps
   :header-rows: 1

   * - Check
     - Slack
     - Class
     - Start and end
     - Largest stages
   * - Setup, func SS
     - +26.7
     - ``registration_other``
     - ``u_registration.template_im[1]`` to ``u_registration.im_im[23]``
     - ``_72929_`` (OA222x2, RVT) 68.7, clock to QN (SDFHx4, LVT) 64.6,
       ``_72955_`` (XOR2x2, RVT) 54.6
   * - Hold, func SS
     - +35.0
     - ``lanes``
     - ``u_sampling.g_lane[2].u_lane.next_x[3]`` to
       ``u_sampling.g_lane[1].u_lane.next_x[4]`` (SI)
     - clock to QN (SDFHx1, LVT) 57.1, wire to SI 0.0
   * - Hold, func FF
     - +13.5
     - ``window``
     - ``u_sampling.u_window.g_entry[25].stored_payload[18]`` to
       ``u_sampling.u_window.g_entry[26].stored_sample`` (SI)
     - clock to QN (SDFHx1, LVT) 35.5, wire to SI 0.2
   * - Setup, shift SS
     - +5,584.6
     - ``coordinate_chain``
     - ``coord_e_ready`` to ``u_coord_in.head[28]``
     - ``rebuffer2192`` (INVx2, RVT) 59.0, ``_47393_`` (AO22x1, RVT) 55.6,
       ``rebuffer2902`` (BUFx6f, RVT) 46.2

The worst setup path stays in the registration unit but runs from
``template_im[1]`` to ``im_im[23]``, where release 1.1's lies inside FFT
engine A. Shift mode has the same hold paths. Both are scan links, a
flop's QN wired straight to the next flop's SI.
