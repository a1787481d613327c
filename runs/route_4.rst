Route 4: the current netlist
============================

Route 4 is the flow of route 3 on the netlist of ``make synth`` at
``8eefaed``, which brings the new loader, coordinate input and result
output: 41,191 cells and 8,157 flops. The floorplan grew with it to a die
box of 214.9 x 134.2 um. Placement ended at +21.8 ps of setup at SS and
+0.2 ps of hold at FF, before any hold repair.

A renamed pass-through
----------------------

The first try of route 4 put only 66 registers on the coordinate branch of
the tree, where route 3 had 198. The skid buffer of the new coordinate input
keeps its beats in ``head`` and ``spare``, and the pattern ``skid_*``
matched nothing, without a word. The patterns now name ``head*`` and
``spare*`` (196 registers), and ``flow/cts.tcl`` stops the step when a
pattern matches no register. We saw it stop on the old pattern::

   [ERROR FLW-0952] No register matches the pass-through pattern u_coord_in.skid_*.

The tree of that first try had 35 ps of skew and the SRAMs 24 ps late; the
second had 28.5 ps and the SRAMs within 14 ps. Why the tree differed that
much with 130 sinks moved was not looked into.

Results
-------

Flow figures are from the project's own stage reports, on placement
parasitics after the tree, global-route parasitics, and the final
extraction read at each corner. Latencies are the midpoint of early and
late arrival at the register clock pins, as sign-off reads them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree
     - Global route
     - Final
     - Sign-off
   * - Setup WNS at SS (ps)
     - +16.8
     - +17.0
     - +19.8
     - +25.4
   * - Setup TNS (ns)
     - 0
     - 0
     - 0
     - 0
   * - Hold at SS and FF (ps)
     - +32.2 and +15.0
     - +34.0 and +15.0
     - +33.8 and +11.6
     - +33.2 and +8.3
   * - clk insertion at SS (ps)
     - 214 to 240
     - 213 to 245
     - 197 to 225
     - mean 213
   * - clk skew at SS and FF (ps)
     - 26.2 and 20.4
     - 31.4 and 23.8
     - 28.3 and 20.5
     - 27.5
   * - ring_clk insertion and skew at SS (ps)
     - 78 to 80, 2.3
     - 77 to 80, 2.9
     - 73 to 75, 2.4
     - mean 73
   * - Port registers, worst off the mean (ps)
     - 11.5
     - 11.5
     - 10.1
     - 10.2 (limit 44.4)
   * - Coordinate pass-through spread at SS and FF (ps)
     - 2.5 and 2.4
     - 3.5 and 3.8
     - 2.3 and 2.5
     -
   * - Ring pass-through spread at SS and FF (ps)
     - 1.1 and 1.1
     - 0.8 and 0.8
     - 0.9 and 0.9
     -
   * - SRAMs against the register mean (ps)
     - +1.8 to +13.9
     - -1.0 to +13.2
     - -1.6 to +7.1
     -
   * - Clock slew at a register pin (ps)
     - 45.0 (SS)
     - 45.7 (SS)
     - 42.0 (SS)
     - 30.7 (TT, limit 60)
   * - Edges over capacity
     -
     - 0
     -
     -
   * - Detailed routing markers
     -
     -
     - 0
     -
   * - Cells and cell area (um2)
     - 46,017 and 7,069.9
     - 46,887 and 7,143.2
     - 46,887 and 7,143.2
     -

The tree has 431 buffers on clk and 9 on ring_clk besides the eight SRAM
buffers and the two pass-through buffers. Hold repair added 1,943 buffers
after the tree and 870 after global routing, most of them on the scan
chains. SLVT cells are 7.0% of the total. Signal wiring is 320,800 um on
M2 to M7 and none on M8 or M9. Cells, taps and macros fill 57.0% of the
L-shaped core (55.7% after placement).

Sign-off ran its slack, clocks and electrical checks on the final DEF, and
all three passed::

   PASS  electrical   13 of 13 items passed, 135 s
   PASS  slack        36 of 36 items passed, 135 s
   PASS  clocks       16 of 16 items passed, 356 s
   figures: period_ns=0.88888 setup_slack_ns=0.025426 hold_slack_ns=0.008279

Its worst setup path is a twiddle multiplier of the FFT
(``u_stage0.g_multiply.re_cosine[21]``), and its worst hold an input,
``img_ctrl[2]`` into ``u_loader.spare_ctrl[2]``, at FF. The flow read setup
5.6 ps worse and hold 3.3 ps better than sign-off.

After the last change to the scripts, the flow was run again from the tree
on: the final DEF came out bit for bit the same.

Run times
---------

Wall times of the steps on 8 threads: floorplan 5 s, global placement
10 s, repair and detailed placement 7 s, clock tree and its repair 13 s,
global route with repair 6 s, detailed route 5 s, fillers 1 s, final
report with extraction and drop analysis 4 s, GDS merge 7 s. The stage
reports and DEFs add about a minute in all. Sign-off's three checks took
six minutes.

Open and unchecked
------------------

- The global route's tightest area is still the mouth below the channel of
  banks 2 and 3, at 105% of what the router expects detailed routing to
  fill. Detailed routing closed there.
- The final report's drop analysis gave 5.1% on VDD and 4.4% on VSS at SS,
  against 2% in the specification. It feeds the grid at every top strap,
  and sign-off's own drop check was not run.
- Of sign-off, only slack, clocks and electrical were run. DRC, LVS,
  routing, antenna, the grid and the rest are not.
