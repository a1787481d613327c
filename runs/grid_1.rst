Grid 1: supply grid over the SRAMs
==================================

The block's supply grid has M1 and M2 rails, M5 and M6 straps on a 5.4 um
pitch for each net, and an M8 and M9 mesh whose M9 straps are the supply
pins. Via stacks from M5 to M8 land on M6 and M7, and M7 carries nothing
else. The eight SRAMs have their rails on M4, crossed by M5 straps of their
own grid. The first whole sign-off (run record "First whole sign-off")
failed two checks on this grid. The static drop was 3.69% on VDD and
2.46% on VSS against 2%, and the DRC deck found 114 markers of M6.W.2 and
15 of V7.M7.EN.1. Both are mended in ``flow/pdn.tcl``, and the flow was
run again from the floorplan on the same netlist (``build/cie/synth/cie.v``).

Cause of the drop
-----------------

The macros draw 41.8 of the block's 59 mW. Their M5 straps were connected
to M6 only, and no stack joined them to the M8 straps above. The current
of a macro therefore ran along the 0.288 um M6 straps (1.3 ohm/um) to the
nearest core M5 strap with a stack, which lies in a pin channel. Banks 1
and 2 stand back to back over 33 um without a channel, and the M9 straps
over the macro row carried no current into them. The worst points were the
centres of the 256x32 macros and of bank 1.

We rebuilt the grid on the routed database in a scratch OpenROAD session
and solved it as sign-off does (its sheet resistances, its power per
instance, the M9 pins as sources). The old grid gave exactly sign-off's
3.69% and 2.46%. The steps of the fix then gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
     - Worst point
   * - as signed off
     - 3.69
     - 2.46
     - ``u_transpose0``, ``u_bank1``
   * - stacks of eight rows only (DRC fix)
     - 4.64
     - 3.07
     - SRAMs
   * - and SRAM straps stacked to M8
     - 1.99
     - 1.48
     - 256x32 SRAMs (13.9 mV)
   * - and M8 pitch 10.8 um
     - 1.03
     - 0.71
     - top row cell near ``u_template0``
   * - and 1.35 um strap pitch over the 256x32 SRAMs
     - 1.03
     - 0.67
     - as above; 256x32 SRAMs 3.9 mV

Cause of the DRC markers
------------------------

A stack's cut array filled the crossing of the 0.12 um M5 strap with the
1.6 um M8 strap: twenty rows of cuts, so the M6 and M7 pads were
1.536 um tall. The deck allows M6 at most 640 nm tall (M6.W.2), so every
stack breaks the rule. The markers sat only near the east side because the
deck ran on 62 of 308 windows. The V7 array had 21 rows against 20 on V6,
so the M7 pad ended flush with the outer V7 cuts (V7.M7.EN.1). The M6
pads did not merge with the M6 straps, since the M8 straps lie on the gaps
between them.

Fix
---

- The M5 to M8 connections take ``-max_rows 8``. The M6 pads are 600 nm
  tall, and V6 and V7 have the same rows, so M7 covers the outer V7 cuts by
  11 nm. A stack has 8 cuts on each level instead of 20.
- The SRAM grids connect their M5 straps to M8. pdngen then leaves the core
  M6 straps out over the macros.
- M8 straps are on a 10.8 um pitch for each net (21.6 before). The pitch is
  a multiple of 2.7 um, so every M8 strap still lies on a gap between M6
  straps.
- The 256x32 SRAMs (8.36 um wide) have their own grid with M5 straps on a
  1.35 um pitch. The banks keep 2.7 um.

M9 is unchanged (1.6 um straps on a 21.6 um pitch), so the block's supply
pins stay as the integration notes give them ("Power"). VDD now has 556
stacks and VSS 628, against 142 and 188 before, and stacks reach every
macro.

Results
-------

The flow's own drop analysis was run on the floorplan with the macros'
power only (41.8 mW) and the M9 pins as sources. It gave 4.21% and 2.44%
for the old grid and 0.55% and 0.96% for the new one, or 4.46%, 2.66%,
0.80% and 1.01% with sign-off's M8 and M9 sheet resistance of 0.401 ohm.
Sign-off's checks on the new layout::

   PASS  grid         7 of 7 items passed, 39 s
   PASS  power        4 of 4 items passed, 243 s
   drop/VDD: 1.0059 % (at most 2), 7.04 mV at cie_sram_clock_42653 (39.366, 132.57)
   drop/VSS: 0.67071 % (at most 2), 4.7 mV at cie_sram_clock_02649 (72.468, 132.84)
   PASS  routing      6 of 6 items passed, 158 s
   PASS  slack        36 of 36 items passed, 118 s
   figures: period_ns=0.88888 setup_slack_ns=0.030615 hold_slack_ns=0.011858

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Static drop, VDD (sign-off)
     - 3.69% (25.8 mV)
     - 1.01% (7.0 mV)
   * - Static drop, VSS (sign-off)
     - 2.46% (17.2 mV)
     - 0.67% (4.7 mV)
   * - Power (sign-off)
     - 59.0 mW
     - 59.2 mW
   * - DRC markers outside stock rules
     - 129 (M6.W.2 114, V7.M7.EN.1 15)
     - 0 in each of two draws of 62 windows
   * - Setup, func SS (sign-off)
     - +24.6 ps
     - +30.6 ps
   * - Hold, func FF (sign-off)
     - +5.8 ps
     - +11.9 ps
   * - Setup at SS, hold at FF (flow, final)
     - +20.5 ps, +7.8 ps
     - +26.4 ps, +11.9 ps
   * - Global-route overflow at the end
     - 1 edge
     - 11 edges
   * - Detailed routing markers, sign-off routing items
     - 0, all pass
     - 0, all pass
   * - Signal wire length and vias
     - 331,761 um, 491,662
     - 330,830 um, 493,176
   * - Cells, cell area and SLVT share (flow, final)
     - 48,529, 7,285.6 um2, 5.5%
     - 49,055, 7,352.3 um2, 6.9%

Repair added 526 cells more than before, mostly after global routing,
where the new stacks change the routing estimate. Why the SLVT share rose
was not looked into.

The worst drop is now a row of cells at the top of the channel between
``u_template0`` and ``u_transpose0``. Their rail reaches a single VDD M5
strap 2.5 um away, and the SRAMs are at 3.9 mV or less.

The default draw of the deck covers the area of the old markers and found
none there. A second draw (``--seed 2``) also passed. Before the full flow,
the deck was also run on the new grid's shapes alone in 11 windows of
10 um over the macros, the channels, the notch and the die corners, and
found nothing outside the stock rules. On the old grid the same run showed
M6.W.2 at every stack of the two windows tried.

Run times
---------

On 8 threads the floorplan took 9 s and the flow from placement to GDS
67 s. Sign-off took 5 minutes for grid, power and drop, 3.5 for drc and
routing, 4.7 for the second DRC draw and 2 for slack.

Open and unchecked
------------------

- Only grid, power, ir, drc, routing and slack were run. LVS, clocks,
  electrical, antenna and the rest were not run on this layout.
- The deck ran on two draws of 62 windows each, not on the whole die.
- The pending rows for ir and drc now have nothing under them, and
  sign-off fails on that until they are removed.
- The flow's ``layer_rc.tcl`` sets M8 and M9 to 8.4e-3 and 8.9e-3, which
  the drop analysis reads as ohms per square, far below sign-off's 0.401.
  The flow's figures for the mesh are therefore optimistic.
- The macros' power is Liberty's plus the added estimate, so the drop over
  them is an estimate too.
