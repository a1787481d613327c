Speed grade at 1,250 MHz: trial and closure
===========================================

Release 2.0 is release 1.1's block with ``clk`` at 800 ps instead of
888.88 ps, on the same outline, pins and memories. At 800 ps a register
path must arrive by about 733 ps at SS, after 27 ps of setup uncertainty
and about 40 ps of the flops' setup time, and the 5% late derate counts
against the path. Release 1.1 signed off with 19.7 ps of setup slack at
888.88 ps, so on paper it misses the new clock by about 70 ps. We first read where that
time goes and then changed only what the paths asked for.

All runs used 8 threads, the flow of ``flow/config.mk`` unchanged and the
constraints of ``constraints/cie_1250/`` (release 1.1's with the core
clock period and the bounds equal to it set to 800 ps). The class tables
come from ``make report_classes`` (``flow/report_classes.tcl``), which
puts every setup path of ``clk`` within 60 ps of failing at SS into the
first class whose start and end it matches.

Trial: release 1.1's netlist at 800 ps
--------------------------------------

``make trial_1250``: release 1.1's synthesized and rewritten netlist
(synthesized against 888.88 ps, 41,204 cells without the macros) through
detailed placement, with ideal clocks and placement parasitics.

::

   corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
   slow -6.6 -6.6 16.3 0.0
   fast 168.1 0.0 -5.5 -16.3

.. list-table:: Trial at placement, setup at SS by class
   :header-rows: 1

   * - Class
     - WNS (ps)
     - TNS (ps)
     - Failing
     - Within 60 ps
   * - FFT stages and their multiplies
     - -6.6
     - -6.6
     - 1
     - 258
   * - Lanes (weights and sums)
     - +9.0
     - 0
     - 0
     - 80
   * - Registration, product and fit (divider)
     - +25.8
     - 0
     - 0
     - 88
   * - Bank arbiter's grant loop
     - +34.8
     - 0
     - 0
     - 5
   * - Coordinate chain
     - +37.4
     - 0
     - 0
     - 3
   * - Window
     - +37.5
     - 0
     - 0
     - 2
   * - Result output (``res_ready`` into the queue)
     - +49.7
     - 0
     - 0
     - 44
   * - Bank outputs into the pixel selects, pixel selects
     - more than +60
     - 0
     - 0
     - 0
   * - SRAM address and data, clock gate enables, scan enable, loader
     - more than +60
     - 0
     - 0
     - 0

The one failing endpoint is an FFT stage output
(``u_engine_b.u_stage1.data_out[0]`` to ``u_engine_b.u_stage2.data_out[15]``,
739.7 ps against 733.1). The arbiter's grant loop, the pixel selects and the
coordinate chain past the notch, the risks named in the specification, all
keep 34.8 ps or more, and the scan enable is not timed against the
functional clock in the flow.

To see what the tree and routing take, the same netlist went on to the
final database (``make trial_1250 TRIAL_STAGE=final``). Repair after the
tree closed it: +15.0 ps after the tree, +10.7 ps at global routing, +15.2
ps on the extracted layout, with 12.7 ps of hold at FF, 49,885 cells and
9.5% SLVT. Sign-off's slack check on that layout gave +18.4 ps of setup and
+12.9 ps of hold (``signoff run --only timing,electrical`` with the trial's
files). At the final stage the worst classes were the registration unit's
product and fit (+15.2 ps), the FFT multiplies (+18.3 ps) and the result
queue behind ``res_ready`` (+18.5 ps, 193 endpoints within 60 ps).

Plan
----

Only the FFT class missed, by 6.6 ps on one endpoint, and repair closed it
after the tree. We took the changes in the order that the path reports
justify:

- Synthesis at the new period. The failing path is a twiddle multiply
  and butterfly that synthesis had mapped against 888.88 ps. The grade's
  own synthesis (``make synth_1250``) reads the 800 ps constraints.
- Vt: no forced swap. Synthesis and repair pick the flavour, flops and
  clock cells stay LVT through the dont-use lists, and the SLVT share is
  read at each run against the 35% limit.
- Placement of the arbiter and pixel selects against the banks: no
  change, since their classes keep more than 34 ps at placement and more
  than 47 ps on the extracted layout.
- Clock tree: no useful skew and no change to the clock script. The
  trial's tree has 30 ps of skew over the registers at SS, and the
  pass-through branches keep release 1.1's structure.
- RTL: no change. No class needs one, and the grant loop stays one cycle.

Run 1: the grade's own synthesis
--------------------------------

``make gds_1250``: release 1.1's RTL synthesized against 800 ps (41,519
cells without the macros, 6,491 of them SLVT against 4,742 at 888.88 ps),
then the unchanged flow to GDS.

.. list-table:: Before and after, setup at SS and hold at FF
   :header-rows: 1

   * - Stage
     - Trial
     - Run 1
   * - Placement, WNS (failing endpoints)
     - -6.6 ps (1)
     - +13.8 ps (0)
   * - Placement, FFT class
     - -6.6 ps
     - +25.6 ps
   * - After the tree
     - +15.0 ps
     - +5.0 ps
   * - Global routing
     - +10.7 ps
     - +11.4 ps
   * - Extracted, the flow's report
     - +15.2 ps, hold +12.7 ps
     - +13.9 ps, hold +12.4 ps
   * - Sign-off slack check
     - +18.4 ps, hold +12.9 ps
     - +19.6 ps, hold +12.8 ps
   * - Placed cells, SLVT share
     - 49,885, 9.5%
     - 49,651, 13.7%

On run 1's extracted layout the worst classes are the result queue behind
``res_ready`` (+13.9 ps), the registration unit's product (+18.3 ps) and
the FFT multiplies (+20.5 ps). The arbiter, the pixel selects, the
coordinate chain, the SRAM pins, the clock gate enables and the scan
enable all keep more than 60 ps. The clock tree has 219 ps of mean
insertion at SS and 28 ps of skew over the registers, and the coordinate
pass-through registers sit within 4 ps of each other. The SRAM clock pins
come out 31 to 37 ps ahead of the registers' mean (release 1.1: 10 ps ahead
to 2 ps behind), so the project's clock check, which counts the macros,
reads 48.6 ps of skew at SS against the limit of 80.

Run 1 met 800 ps at the first attempt, so the other levers of the plan
were not used. Synthesis at the new period bought 20 ps at placement but
only about 1 ps at sign-off, where repair after the tree had already
closed the trial. We kept run 1 for release 2.0 because its synthesis
matches the grade's clock and its placement starts without a failing
path.

What was not met or not checked here
------------------------------------

- Global routing of run 1 ends with 8 gcell edges over the cut capacity
  by 11 tracks in all, each with free tracks. The router's last congestion
  report puts them in five gcells at x = 54.2 um, y = 37.6 to 43.9 um,
  where the west bank meets the lower transpose buffer (release 1.1 has one
  edge there). Two more gcells at (184.7, 56.7) um, below the notch, were
  over only before repair. Detailed routing left no violation.
- The SRAMs are clocked 31 to 37 ps ahead of the registers, where release
  1.1 clocks them within 10 ps. Hold into the SRAMs and the skew limit are
  met; the cause was read after sign-off 6 (below).
- The whole sign-off, the project checks and the views of run 1 are in
  the sign-off record of release 2.0, not here.

Read after sign-off 6
---------------------

Two of the items above were read on sign-off 6's layouts (the same DEFs,
byte for byte, in a working build folder).

**The SRAMs' clock.** ``make clock_depth_1250`` and, for release 1.0,
``make report_clock_depth`` (``flow/report_clock_depth.tcl``) list each
SRAM clock pin's arrival at SS with the clock cells ahead of it, and the
registers of ``clk`` by the number of clock cells ahead of them. Release
1.1 keeps release 1.0's clock tree (the ECO's ``frozen`` check), so release
1.0's figures stand for it.

.. list-table:: Clock cells ahead of each clock pin and arrival at SS
   :header-rows: 1

   * - Layout
     - SRAM clock pins
     - Registers of ``clk``
   * - Release 1.0 and 1.1
     - 5 cells (root, second-level, two leaf-level buffers, the SRAM's own
       buffer); 219.7 to 231.6 ps
     - 2,206 at 5 cells (225.6 ps mean), 5,763 at 6 cells (234.9 ps);
       232.3 ps over all 7,969
   * - Release 2.0
     - 4 cells (root, two leaf-level buffers, the SRAM's own buffer);
       194.3 to 201.3 ps
     - 1,813 at 5 cells (225.7 ps mean), 6,156 at 6 cells (239.1 ps);
       236.1 ps over all 7,969

The cause is the level at which the tree builder hung the SRAMs' own
buffers. The flow takes each SRAM clock pin off the clock net and hangs it
behind a dont-touch buffer (``flow/cts.tcl``), whose input the tree builder
then balances as one sink among the registers and clock gates. In release
2.0 the builder drove a leaf-level buffer straight from the root and hung a
second leaf-level buffer, which drives six of the SRAM buffers, below it;
leaf buffer 8 drives the other two. Each SRAM pin so has one buffer fewer
ahead of it than in release 1.0 and arrives about one buffer stage earlier
(a stage takes 36 to 53 ps at SS in these trees), while the registers keep
5 or 6 clock cells. The SRAM buffers stand within 0.3 um of the same places
in both layouts. An early SRAM clock takes time from the paths into the
SRAMs (address, data, enables), whose class kept more than 60 ps at SS, and
gives it to the read paths; for hold it is the other way round, and hold
passes at both corners in sign-off 6. The layout was not changed for it. A
next layout that wants the SRAMs at the registers' mean could put one more
dont-touch buffer ahead of each SRAM buffer.

**A row of mixed grades.** ``make check_mixed_row`` times a release 1.1
copy beside a release 2.0 copy, in either order, from the committed views
(sign-off 6's) at release 1.1's period, 888.88 ps, since a row runs no
faster than its slowest copy, with model check B's margins (setup 0, hold
20 ps). ``make check_mixed_row_shift`` does the same in shift mode from
the built shift views. Both are part of release 2.0's project checks; the
functional one runs in CI.

.. list-table:: Mixed row, worst slack in ps
   :header-rows: 1

   * - Release 2.0 copy
     - Coordinate setup SS
     - Coordinate hold FF
     - Ready setup SS
     - Ready hold FF
     - Ring hold FF
     - Scan hold FF (shift)
   * - West
     - +317.9
     - +99.4
     - +294.1
     - +110.7
     - +130.5
     - +86.6
   * - East
     - +371.3
     - +94.7
     - +209.3
     - +121.3
     - +126.4
     - +80.8

Every group passes at SS and FF in both orders and both modes. The worst
hold is 80.8 ps (scan links into a release 2.0 copy in the east, FF) and
the worst setup 209.3 ps (ready, release 2.0 east, SS). For comparison, at
each grade's own period a row of release 1.1 alone gives 99.7 ps of
coordinate hold at FF and 326.0 ps of coordinate setup at SS, and a row of
release 2.0 alone 93.8 ps and 286.7 ps. The check failed as it should on
release 2.0's FF view with the hold arc at ``coord_w_data[0]`` made 150 ps
later (-36.4 ps, under 20), and that case is the fault
``mixed_row_hold_late`` of ``signoff/cie_1250.toml``.

Worst paths at sign-off
-----------------------

From release 2.0's sign-off run in sign-off 8 (``signoff/cie_1250.toml``),
read by ``make signoff_paths`` as for release 1.0 ("Sign-off 4: the
closing run", "Worst paths at sign-off"). Register names are given
without their ``$_DFF_P_`` and ``$_DFFE_PP_`` suffixes.

.. list-table:: Worst paths of release 2.0, sign-off 8, ps
   :header-rows: 1

   * - Check
     - Slack
     - Class
     - Start and end
     - Largest stages
   * - Setup, func SS
     - +19.6
     - ``result_output``
     - ``res_ready`` to ``u_result_out.queue_data[143]``
     - ``_49166_`` (AO222x2, RVT) 81.2, ``_49148_`` (AO32x2, SLVT) 57.7,
       ``input368`` (BUFx2, RVT) 36.1
   * - Hold, func SS
     - +30.4
     - ``lanes``
     - ``u_sampling.g_lane[3].u_lane.read_index[2]`` to
       ``u_sampling.g_lane[2].u_lane.row_top[9]`` (SI)
     - clock to QN (SDFHx1, LVT) 63.9, wire to SI 0.5
   * - Hold, func FF
     - +12.8
     - ``result_output``
     - ``u_sampling.u_window.half_release`` to
       ``u_result_out.queue_valid[1]`` (SI)
     - clock to QN (SDFHx1, LVT) 34.6, wire to SI 0.3
   * - Setup, shift SS
     - +5,595.5
     - ``coordinate_chain``
     - ``coord_e_ready`` to ``u_coord_in.open``
     - ``_47344_`` (OR4x2, SLVT) 48.4, ``_47345_`` (AO221x2, SLVT) 46.2,
       ``rebuffer2146`` (BUFx5, SLVT) 41.4

At 800 ps the worst setup path runs from the ``res_ready`` port through
its input buffer into the result queue, where release 1.1's lies inside
FFT engine A. Shift mode has the same hold paths. Both are scan links, a
flop's QN wired straight to the next flop's SI.
