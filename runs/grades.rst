Release 3.3: one layout for both speed grades
=============================================

Release 3.3 is release 3.2's block closed with ``clk`` at 800 ps, so that
one layout, one LEF and one GDS serve the 1,250 MHz and the 1,125 MHz
grade. Its RTL is release 3.2's (``make grades_src`` applies the same
patches to its own copy, and ``eco/grades`` holds no further patch),
synthesized against the 800 ps constraints of ``constraints/cie_1250/`` by
``make grades_synth``, and laid out by ``make gds_grades`` with
``flow/config_grades.mk``, which takes release 3.2's settings and adds
two: M5 straps at half the pitch and a 20 ps setup margin in repair after
the tree. Every layout run below was a whole flow to GDS at 5 threads in
about 2.5 minutes. A run repeated at the same thread count gave the same
DEF, and run 1 at 7 and at 5 threads gave the same figures at every
stage. Power and IR figures rest on the SRAMs' typical-only views and are
estimates.

At 800 ps, 27 ps of setup uncertainty and the 5% late derate leave about
733 ps of logic and wire at SS. Release 3.2 signed off with +16.1 ps at
888.88 ps, so on paper it misses 800 ps by about 73 ps.

Trial: release 3.2's netlist at 800 ps
--------------------------------------

``make trial_grades``: release 3.2's synthesized netlist (888.88 ps, 40,216
cells without the macros) in release 3.2's floorplan and flow, with only
the constraints changed, through global routing. ``make classes_grades
GRADES_WORK=build/cie_grades/trial CLASS_STAGE=...`` reads setup at SS by
path class (worst slack in ps, failing endpoints in brackets):

::

   stage                   setup SS   hold FF   failing
   placement                 -7.9       +3.9    4 endpoints, TNS -13.4 ps
   after the tree           +12.2      +15.0    0
   global routing           +11.6      +15.0    0 (no gcell edge over)

   class                    placement  tree       global route
   lanes                    +4.3       +21.7      +20.2
   FFT engines              -7.9 (4)   +17.4      +12.8
   registration, other      +15.8      +15.6      +15.7
   result output            +42.3      +12.8      +11.6
   SRAM address and data    >+120      +103.4     +83.8
   pixel selects            +64.6      +92.2      +55.9
   window                   +17.0      +78.7      +66.0
   coordinate chain         +71.7      +63.1      +64.3
   grant loop               +20.3      +28.0      +25.3
   other clock gate enables +107.6     +31.5      +30.4
   loader                   >+120      +68.7      +47.0

The SRAM gate enables, each gate's worst path and, for the banks, its
worst path from a lane's request register (the worst path of every bank
gate starts at the loader's write):

::

   gate           placement        tree             global route
   bank 0         +364.1 (+471.9)  +260.8 (+381.6)  +258.7 (+377.7)
   bank 1         +311.7 (+494.0)  +232.0 (+416.0)  +241.8 (+416.3)
   bank 2         +382.5 (+503.2)  +299.0 (+419.2)  +302.9 (+423.6)
   bank 3         +347.3 (+470.6)  +286.5 (+422.1)  +291.3 (+424.0)
   template 0     +177.5           +143.1           +139.4
   template 1     +180.1           +166.3           +155.9
   transpose 0    +243.7           +198.7           +146.8
   transpose 1    +260.7           +257.3           +197.1

The plan expected every class within about 90 ps at 888.88 ps to fail
before repair. At placement, with ideal clocks and placement parasitics,
only the FFT multiplies failed (four endpoints in engine B's stage 1), and
the repair after the tree closed them with every other class. The SRAM
gate enables keep more than 139 ps: a gate's clock pin sits about 85 ps
before the registers' mean, since it drives its macro's pin with that
delay, and the enables come from registers one or two gates away.

Run 1: synthesis at 800 ps
--------------------------

``make grades_synth`` synthesized the same RTL against 800 ps: 41,900
cells without the macros (release 3.2's: 40,216), 6,877 of them SLVT
(4,081). The same flow, unchanged otherwise, on that netlist:

::

   stage                   setup SS   hold FF   failing
   placement                -29.5       -1.1    10 endpoints, TNS -127.3 ps
   after the tree           +16.6      +14.9    0
   global routing            +8.4      +14.9    0 (no gcell edge over)
   extracted (flow)         +14.5      +13.3    0

   class                    placement  tree       global route
   lanes                    -29.5 (5)  +18.5      +15.8
   FFT engines              +7.3       +18.2      +8.4
   registration, other      +2.5       +16.6      +8.5
   result output            +49.5      +21.6      +23.2
   SRAM address and data    >+120      +43.1      +11.4
   pixel selects            +49.0      +75.8      +63.3
   window                   -10.5 (5)  +42.8      +55.6
   coordinate chain         +71.4      +64.1      +67.9
   grant loop               +38.4      +30.4      +30.8
   other clock gate enables >+120      +69.1      +71.8
   loader                   +106.6     +68.0      +52.5

Synthesis at the new period moved the failing paths at placement from the
FFT multiplies to the lanes' weighted sums and the window's dispatch
select, and after the tree the two netlists lie within 3 ps of each other
at every stage. As in release 2.0's record, repair after the tree closes
800 ps either way. We kept the grade's own synthesis, since its netlist is
the one synthesized for the clock that it is signed off at, and the plan
puts that lever first. Vt needed no forced swap (SLVT is read at each run
against the 35% limit), and no placement change or RTL change was called
for by a path: the grant loop keeps at least 25 ps at every stage of both
runs, and the pixel selects and the coordinate chain more than 48 ps.
``eco/grades`` therefore holds no patch.

Closure runs
------------

Run 1 met 800 ps, so the runs after it served the two targets that the
faster clock moves: the static drop (G1 of the design review) and the
setup slack left for a metal-only fix (G3). Each run is run 1's netlist
to GDS with the changes named; IR drop comes from ``signoff run --only
power,ir`` on the 1,250 MHz configuration (about 6 minutes).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS, hold FF (flow, extracted)
     - Gcell edges over
     - IR VDD, VSS; power
     - Result
   * - 1
     - none (release 3.2's grid, no setup margin)
     - +14.5, +13.3
     - 0
     - 1.09%, 0.98%; 52.02 mW
     - VDD above release 3.2's 0.83%
   * - 2
     - M8 straps at half the pitch over the whole core; the flow's own
       setup margin of 20 ps
     - +33.5, +12.9
     - 7
     - not run
     - overflow in the band below the east banks
   * - 3
     - as 2 with a 35 ps margin
     - +31.8, +13.9
     - 0
     - not run
     - rejected: 5,781 flops RVT
   * - 4
     - M8 as 2; margin 20 ps after the tree only
     - +33.9, +6.7
     - 2
     - not run
     - overflow below bank 3
   * - 5
     - as 4 with a 30 ps margin
     - +45.9, +13.2
     - 1
     - not run
     - overflow below bank 2
   * - 6
     - M8 half pitch only above 40 um; margin 20 ps after the tree
     - +32.8, +13.6
     - 0
     - 1.09%, 0.99%; 52.17 mW
     - M8 changed neither rail
   * - 7
     - as 6 with a 30 ps margin
     - +39.6, +13.6
     - 1
     - not run
     - overflow below bank 2
   * - 8
     - as 6 with a second set of M5 straps 1.35 um from the first
     - +32.3, +13.2
     - 0
     - 0.71%, 0.45%; 51.70 mW
     - both rails within release 3.2's
   * - 9
     - M5 straps at 2.7 um instead of 5.4 um, no M8 change; margin 20
       ps after the tree (``flow/config_grades.mk``)
     - +34.5, +13.3
     - 0
     - 0.66%, 0.64%; 51.43 mW
     - closing run

What the runs showed:

- The flow's ``SETUP_SLACK_MARGIN`` is also read by the repair at the
  floorplan, before the scan swap. At 35 ps that repair resized 21,033
  cells, 16,864 of them by Vt, and left 7,172 of the flops RVT (run 3),
  against the rule that flops are LVT. The margin is therefore set after
  the tree only, as ``CIE_REPAIR_SETUP_MARGIN`` (``flow/post_cts.tcl``,
  ``flow/global_route.tcl``). Run 2's placement stage, where the same
  margin was read at the floorplan, also read -145.8 ps on one endpoint;
  we did not trace it, since the run was rejected for its overflow.
- Margins of 30 ps left one gcell edge over in the band below the
  eastern banks (runs 5 and 7); 20 ps left none once the grid change did
  not add stacks there. The 20 ps margin gives +34.5 ps on the extracted
  layout and +38.5 ps at sign-off, which covers G3 (below).
- Release 3.2's grid at 800 ps put the VDD worst node on a clock leaf
  buffer at the west edge of the east bank channel, at (104.2, 89.9) um,
  2.5 um along its M2 rail from the nearest VDD strap on M5 (the strap at
  104.0 um is VSS). The voltage along that row fell by 1.1 mV in the 1.35
  um next to the buffer, so the rail, not the straps above it, set the
  worst node. M8 straps at half the pitch (runs 2 to 7) shorten the M5
  segments between via stacks and left both rails where they were; M5
  straps at twice the density halve the rail's distance to a strap of
  each net and took VDD from 1.09% to 0.66% and VSS from 0.98% to 0.64%.
  Run 8's second set of straps, 1.35 um from the first, gives each net two
  straps close together and a 4.05 um gap, so run 9's single set at 2.7
  um, with an even 1.35 um between a VDD and a VSS strap, replaced it.
  The denser M5 costs 3.6% of the router's capacity (2,244,258 against
  2,328,338 resources) and left no gcell edge over. M5 lies under the
  abstract's obstruction, so the LEF is unchanged.

SRAM clock gates at 800 ps
--------------------------

The gates keep release 3.2's cells and placement rules: ICGx4 at the north
end of each pin edge, ICGx5 after the tree at bank 0, bank 1 and the upper
transpose and template buffers, and the latency target of -30 ps at their
clock pins. Nothing in those settings changed, so each pin moved only with
the new placement and tree. On the closing layout (``make
project_checks_grades``, ``check_clock_tree`` from the final SPEF):

::

   SRAM clock pin    latency SS  offset SS  slew SS   offset FF  slew FF
   transpose 0           245.3       +4.0     51.7        -0.9     25.4
   bank 0                244.2       +3.0     52.5        -2.0     26.1
   bank 1                242.0       +0.8     52.4        -4.1     26.1
   bank 2                249.6       +8.3     62.3        +1.0     30.0
   bank 3                250.2       +8.9     62.6        +1.7     30.5
   template 1            244.6       +3.3     63.7        -3.6     31.1
   transpose 1           243.5       +2.2     61.8        -4.4     29.5
   template 0            242.0       +0.7     52.7        -3.7     26.4

All eight lie within the 10 ps window at SS (+0.7 to +8.9 ps, release 3.2:
-3.4 to +6.8) and at FF (-4.4 to +1.7 ps, release 3.2: -5.5 to +6.0), with
slews of 52 to 64 ps against the macro's 227 ps table. The east banks moved
most, by 11.7 and 12.3 ps at SS, with their gates still ICGx4 and in the
same places. For bank 2 the clock paths of both layouts (SS, final
parasitics) show why: its gate's clock pin arrives 2.2 ps later (172.7
against 170.5 ps), and the gate itself takes 58.2 ps instead of 49.6 ps
into the same 25.3 fF, because the tree hung it on a leaf buffer with five
sinks and 18.9 fF (slew 30.7 ps) where release 3.2's leaf had two sinks
and 3.8 fF (slew 13.4 ps). The latency target at the gate did not move it;
the tree's clustering of the leaf did. Bank 3's path was not read. Bank 3,
at +8.9 ps, is the pin to watch on a new placement.

The enable paths on the closing layout, each gate's worst path, and for
the banks the worst path from a lane's request in brackets:

::

   gate           placement        tree             global route     extracted
   bank 0         +431.0 (+489.4)  +305.4 (+371.0)  +307.8 (+375.1)  +322.0 (+390.5)
   bank 1         +438.1 (+511.7)  +325.2 (+402.6)  +323.8 (+403.2)  +333.3 (+413.0)
   bank 2         +419.4 (+494.5)  +327.1 (+412.3)  +324.6 (+410.4)  +323.3 (+408.0)
   bank 3         >+450  (+510.3)  +373.6 (+430.5)  +369.3 (+425.1)  +378.2 (+431.9)
   template 0     +302.0           +225.4           +224.9           +222.1
   template 1     +298.2           +186.5           +171.9           +191.7
   transpose 0    +255.6           +217.5           +214.5           +214.8
   transpose 1    +296.1           +202.9           +202.1           +214.0

The worst, template 1's from the loader's template select, arrives at
725.6 ps against a required time of 917.3 ps: the gate's clock pin is at
173.2 ps, the registers' leaves at about 259 ps, and the ICG's setup at
its enable is 37.5 ps. The 30 ps that the plan feared the enables would
lose is more than covered by the short logic in front of them.

Setup slack left for a metal-only fix
-------------------------------------

``make tap_slack_grades`` reads the setup slack at SS of every cell output
on the final layout (the flow's extracted parasitics, the 800 ps
constraints) and counts by unit the register outputs and nets with at
least 30 ps. A net belongs to the unit whose registers its cone reaches
(``scripts/synth_units.py --cells``); a net that reaches several units is
counted as shared. The closing run:

::

   unit                 registers  >= 30 ps     nets  >= 30 ps  unconstrained
   FFT engine A              1001      1001     7394      7394        40
   FFT engine B              1001      1001     6864      6864        45
   lanes                     1068      1068     6511      6511        44
   registration, other       1348      1348     5893      5893        40
   window                     953       953     3793      3793        36
   loader                    1523      1523     1962      1962        39
   pixel selects              256       256     2631      2631         4
   result output              278       278     1750      1750         4
   coordinate input           427       427     1164      1164         8
   bank arbiter                10        10      191       191         0
   banks (wrapper logic)        0         0     1189      1189         4
   shared, clock tree, ports    -         -     2615      2615       188
   total                     8214      8214    41707     41707       509

Every register output and every constrained net has at least 30 ps: the
worst output in the block is at +34.5 ps. The margin in repair did what
G3 asked, but the worst nets have less than 5 ps beyond 30, so a tap of
the dry run's kind (a 20 um branch that cost 36 ps) still fails 800 ps on
them. The unconstrained outputs are the spare cells' and the scan and
constant nets.

Synthesis by unit
-----------------

``python3 scripts/synth_units.py`` attributes each synthesized cell to the
unit whose registers its input cone reaches. Release 3.1's RTL (A),
release 3.2's (B) and the same RTL at 800 ps (C), logic cells by unit:

::

   unit                      A        B        C     B-A     C-B
   FFT engine A           6194     5946     6375    -248    +429
   FFT engine B           5701     5511     5911    -190    +400
   registration, other    4438     4243     4644    -195    +401
   lanes                  5248     5069     5274    -179    +205
   window                 3377     3228     3398    -149    +170
   result output          1588     1539     1588     -49     +49
   coordinate input        924      898      930     -26     +32
   loader                 1225     1215     1223     -10      +8
   pixel selects          2455     2456     2457      +1      +1
   bank arbiter            147      145      158      -2     +13
   ring node               471      463      468      -8      +5
   core configuration      178      179      176      +1      -3
   banks (wrapper logic)   238      246      251      +8      +5
   shared, other, ports    744      794      763     +50     -31
   logic cells          32,928   31,932   33,616    -996  +1,684
   registers             8,157    8,157    8,157       0       0
   clock gates             119      127      127      +8       0
   all cells            41,204   40,216   41,900    -988  +1,684

Release 3.2's patch itself costs about 13 logic cells and 8 clock gates
(each bank gate's enable is one five-input gate over the lanes' requests
and the loader's write with one gate for ``scan_en``, and each
registration buffer gains one AND with ``~scan_en``). The 988 fewer cells
lie in units that the patch does not touch: the FFT engines, the rest of
the registration unit, the lanes and the window, all arithmetic. No
register was merged (every unit keeps its count), nothing became constant
or unreached, and the cell mix moved from small cells to complex ones
(INV -298, AO21 -198, AND2 -154 against AO222 +143, OA222 +91, FA +85), so
area fell only 1.0%. The dry run's copy, release 3.1's RTL with one status
bit added, also synthesized to 520 fewer cells in the same units, and
resynthesizing release 3.1's RTL gives a netlist identical byte for byte.
Two edits to release 3.1's RTL that change no logic (a wire in the ring
node renamed, the terms of one OR reordered) gave 41,204 cells again, the
first byte for byte the same netlist, so the difference is not noise
of any edit. Both syntheses met 888.88 ps by their own estimate of the
layout, release 3.1's with 5 ps to spare and release 3.2's with 1 ps, and
the latest path of each lies in an FFT multiply. We read the difference
as the timing-driven mapping of the arithmetic stopping at another point
once the estimate is met, after the patch changed the netlist that the
optimization starts from; nothing shows logic removed. At 800 ps synthesis breaks full adders
and complex gates on the arithmetic paths into XOR, MAJ and AND structures
with buffers (FA -255, INV +358, XOR2 +179, MAJ +128) and uses more SLVT
there (FFT engine A 1,267 to 1,875 SLVT cells); the control logic stays as
it was.

Closing run
-----------

Release 3.3's layout is run 9. Its recorded sign-off runs ran in a clean
clone of commit ``37b32c9`` with a build folder of its own, empty at the
start: ``make signoff_grades PD_THREADS=8 SIGNOFF_FLAGS=--record``
rebuilt the synthesis, the layout and the views (the DEF, views and
integration SDCs came out equal byte for byte to run 9's and to the
committed files), then ran ``signoff run -j 7`` on
``signoff/cie_grades_1250.toml`` (36 minutes) and on
``signoff/cie_grades_1125.toml`` (36 minutes), then the project checks. No commit landed in that clone. In the working checkout,
``make power_breakdown`` and ``make idle_power`` read the two runs'
folders while the second ran.

::

   SIGNOFF PASS cie_grades_1250: 30 passed; not applicable: frozen, antenna, levels, record
   figures: synth_cells=41900 die_area_um2=22994 cell_area_um2=7437.9 power_mw=51.433
            period_ns=0.8 setup_slack_ns=0.038468 hold_slack_ns=0.012663 timed_endpoints=33912
   SIGNOFF PASS cie_grades_1125: 30 passed; not applicable: frozen, antenna, levels, record
   figures: synth_cells=41900 die_area_um2=22994 cell_area_um2=7437.9 power_mw=47.996
            period_ns=0.88888 setup_slack_ns=0.12735 hold_slack_ns=0.012663 timed_endpoints=33912

Worst paths at 1,250 MHz (``make signoff_paths
SIGNOFF_PATHS_RUN=.../cie_grades_1250``):

::

   func setup SS: slack +38.5, class loader
     start  img_data[61]
     end    u_loader.head_data[61]$_DFFE_PP_
   func hold SS: slack +36.2, class coordinate_chain (a scan link)
   func hold FF: slack +12.7, class sram_address_data
     start  u_loader.load_write_data[44]$_DFF_P_
     end    u_bank2.u_macro (wd_in[44])
   shift hold FF: slack +13.2, class lanes

At 1,125 MHz the same paths are worst: setup +127.3 ps (+38.5 ps and the
88.9 ps between the periods), hold +36.2 ps at SS and +12.7 ps at FF.

The worst register-to-register path on the flow's extracted timing is at
+34.5 ps (an FFT multiply); sign-off's worst is a south input port with
its 440 ps outside budget. Setup at SS moves by the whole period
difference, 88.9 ps, between the grades; hold and the views do not depend
on the period.

The project's checks on the layout (``make project_checks_grades``, 20
minutes in the working checkout, and again in the clone) all passed:
equivalence of the final netlist to the RTL (EQUIVALENT, registers free),
the spare check and both its faults, skew runs 288 of 288 and the array
bench 9 of 9 at 800 ps and 9 of 9 at 888.88 ps, scan shift through the 16
chains, the four-state reset run from a copy of its bench at 800 ps and
from the bench itself at 888.88 ps, SLVT 11.4%, the clock tree with the
SRAM window, the floorplan (132 checks, utilization 73.1% routed), the
pin order and the LEF against release 3.0's, model check A (0 faults at
SS, TT and FF) and B at both periods, the shift views with
``--srams-unclocked``, and the integration SDCs of both grades. Model
check B's abutted pair:

::

   period      setup SS coordinates   hold FF coordinates   hold FF ready   hold FF ring
   800 ps                  +323.8                +88.1             +116.7        +115.6
   888.88 ps               +412.7                +88.1             +116.7        +115.6

The clock tree of ``clk`` at SS (FF in brackets): insertion 250.9 (145.8)
ps, skew over registers and macros 19.3 (16.4) ps, 510 buffers and 127
gates; counting the gates' own clock pins 149.4 (88.0) ps, as in release
3.2 (148.6 ps), since each SRAM gate's clock pin lies about 85 ps before
the registers. The pass-through registers lie within 2.8 (2.7) ps of each
other on ``clk`` and 0.4 ps on ``ring_clk``.

The layout has 47,035 placed cells of the design and 619 spare cells
(release 3.2: 46,073 and 619), 2,454 hold buffers (2,817), and global
routing ended with no gcell edge over.

Power and IR at both grades
---------------------------

IR drop from the two sign-off runs, against release 3.2's (estimates):

::

   run                              VDD      VSS     worst VDD node
   release 3.2 at 1,125 MHz        0.83%    0.98%    clock buffer, east bank channel
   release 3.2's grid at 1,250     1.09%    0.98%    run 1, clock leaf buffer, east channel edge
   release 3.3 at 1,250 MHz        0.66%    0.64%    hold buffer at (103.7, 80.7), east channel edge
   release 3.3 at 1,125 MHz        0.60%    0.58%    clock buffer at (104.0, 80.7)

Sign-off's power by kind (``make power_breakdown`` on each run's folder in
the clone, as ``make power_grades`` runs it on the working checkout's; mW
at TT on the workload):

::

   kind                 3.2 (1,125)  3.3 (1,125)  3.3 (1,250)  1,250/1,125
   macro clock pins         12.621       12.621       14.035       1.112
   macro data pins           0.357        0.485        0.540       1.112
   clock tree buffers        3.018        2.975        3.303       1.110
   clock gates               0.187        0.184        0.205       1.111
   register clock pins       4.045        4.078        4.527       1.110
   register other pins       2.861        2.906        3.229       1.111
   hold buffers              0.928        0.726        0.806       1.111
   spare cells               0.078        0.078        0.086       1.110
   combinational logic       6.500        6.820        7.580       1.111
   macro leakage             1.031        1.031        1.031       1.000
   cell leakage              0.064        0.091        0.091       1.000
   macro fixed figures      16.000       16.000       16.000       1.000
   total                    47.690       47.996       51.433       1.072
   goal                         50           50         53.6

Every switching kind scales by 1.110 to 1.112 between the grades, and the
fixed figures and both leakages stay, as G2 assumed: 17.12 mW does not
follow the clock, and the other 30.87 mW becomes 34.31 mW, 1.111 times.
Against release 3.2 at 1,125 MHz, release 3.3 draws 0.31 mW more: its
combinational logic, synthesized and repaired for 800 ps, takes 0.32 mW
more and its macro data pins 0.13 mW more, its 363 fewer hold buffers
0.20 mW less, and its larger SLVT share (11.4% against 6.7%) 0.03 mW
more leakage. Both
grades keep their goals, by 2.00 mW at 1,125 MHz and 2.17 mW at 1,250
MHz.

Idle power (``make idle_power`` with the settings of ``make
idle_power_grades`` and the TT SPEF of each run in the clone: configuration
loaded, both clocks running, no traffic, 9,000 core cycles):

::

   grade        instances   with fixed figures   four copies
   1,125 MHz      5.60 mW        21.60 mW          86.39 mW
   1,250 MHz      6.09 mW        22.09 mW          88.37 mW

The idle instances' power less their 1.11 mW of leakage scales by 1.109.

Continuous integration
----------------------

``.ci/run`` in a clean clone of ``74ebc65`` with no HOME and an empty
build folder passed in 21.9 minutes, alone on the machine (release 3.2's
CI: 19.3 minutes). It adds ``make ci_grades``: release 3.3's synthesis,
placement, the placed netlist's equivalence, the floorplan, scan and
spare checks. An earlier run at ``3812df3``, sharing the machine with the
project checks, took 28.7 minutes and passed too.
