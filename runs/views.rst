Hand-off views
==============

The chip places four copies of ``cie`` from two views of the routed block:
Liberty at SS, TT and FF, and a LEF abstract with the L outline. We wrote
them from the final database, DEF and SPEF of the flow run that ended at
23:27, the layout that ``build/cie/final`` holds (48,529 cells; the flow's
final report gave +20.5 ps of setup at SS and +24.6 and +7.8 ps of hold at
SS and FF). The targets ``views``, ``check_model_timing`` and
``check_abutted_pair`` of ``flow/views.mk`` ran with ``VIEWS_RESULTS``
naming a copy of that run's results, so that a new flow run could not
change the inputs midway.

Liberty views
-------------

Each view is written by the router in a session of its own, with only its
corner's libraries loaded (LVT, RVT and SLVT, and the two SRAM views, which
exist at the typical corner only). The session reads the routed database,
``constraints/cie_views.sdc`` and the SPEF, then runs
``write_timing_model``. That SDC is the functional one without the port
drivers. With this writer the drivers make no difference: an SS view
written from the functional SDC itself came out byte for byte the same.

The setup and hold arcs are tables against clock and input slew, and the
clock-to-output arcs have an early and a late group against input slew and
load. The setup and hold arcs carry the block's own 5% derates on data and
clock latency: timed with the derates taken off on both sides, they were up
to 27.7 ps (setup) and 21.4 ps (hold) more pessimistic than the layout at
SS, while clock-to-output moved by 0.4 ps at most. The clock-to-output arcs
are nominal, so the top's 5% applies to them, insertion delay included.

.. list-table:: Views, rising clock edge at zero slew
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ps)
     - ``ring_clk`` insertion (ps)
     - ``clk`` minimum period (ps)
     - Port arcs
   * - SS
     - 183.4 to 220.2
     - 58.9 to 65.2
     - 868.4
     - 618
   * - TT
     - 135.4 to 163.4
     - 44.3 to 49.2
     - 622.2
     - 618
   * - FF
     - 106.4 to 132.0
     - 35.9 to 40.0
     - 494.2
     - 618

The insertion figures are the registers' earliest and latest clock
arrivals; at SS the SRAM clock pins arrive between them. The resets carry a plain
setup arc and no hold arc, since the SDC bounds them with a
``set_max_delay -ignore_clock_latency`` that a view cannot hold, and takes
their hold off. The views are for the functional mode: ``scan_en`` has no
arc, and the scan ports carry the arcs of the scan inputs and chain ends.
Every session warned that the writer leaves out exceptions with ``-through``
or ``-to``. The SDC's only such exceptions are between the two clocks, and
they apply to no path from a port.

Abstract
--------

``flow/abstract.tcl`` takes the router's abstract, which blocks every layer
in use over the bounding box, keeps its pins and replaces its obstructions.
Every occupied layer up to M8 is blocked over the L alone (two rectangles),
so the notch of 64.4 x 47.0 um stays free for the chip. M9 holds only the
supply straps, which are the VDD and VSS pins, and stays open, as does the
Pad layer. An OVERLAP polygon gives the L outline.

The platform's technology LEF has its OVERLAP layer commented out. Read with
it, openroad warns (ODB-0176) and drops what follows in the OBS section. With
the polygon placed first, every obstruction was lost, so the polygon comes
last and only the outline is dropped. The chip needs an OVERLAP layer in its
technology LEF to see the L.

``make check_abstract`` reads the abstract back in openroad twice, with the
platform's technology LEF and with a run-time copy that has the OVERLAP
layer. Both passed::

   Abstract build/views/cie.lef: 332 pins, 18 obstructed layers, outline 6 points, 0 faults
   Abstract build/views/cie.lef: 332 pins, 19 obstructed layers, outline 6 points, 0 faults

It compares the size with the DEF's box, requires every routing layer but
M9 and Pad to be blocked over exactly the L and nothing outside it, the
coordinate and ring pins on M4 at the side edges with each west pin at the
height of its east partner, the other signal pins on M5 at the south edge,
the supplies on M9 only, and the same pin names as the DEF.

Model check A
-------------

The check first compared every port arc of a view with the same path
timed on the routed database with its SPEF at that corner in the router's
timer; the table below is that run. Since the sign-off times the layout in
OpenSTA, the check now takes its layout side from OpenSTA, on the routed
netlist and its SPEF, and there it fails at SS (18 faults, up to 13.3 ps,
see the next paragraphs and the closing section). Both sides read
``constraints/cie_views.sdc`` and its port loads. The view is timed in
OpenSTA through one instance (``tests/cases/cie_one.v``). Each port is timed
at zero external delay against one clock at a time, at input slews of 0 and
40 ps on every input and clock, and the slacks are compared. The resets are
compared on their plain setup.

.. list-table:: Largest difference, view minus layout (positive: view optimistic)
   :header-rows: 1

   * - Corner
     - At 0 ps input slew
     - At 40 ps input slew
     - Faults (tolerance 10 ps)
   * - SS
     - -0.35 (late, ``coord_e_data[47]``)
     - +3.20 (setup, ``coord_w_data[21]``)
     - 0
   * - TT
     - -0.33 (early, ``coord_e_data[30]``)
     - +3.20 (setup, ``coord_w_data[21]``)
     - 0
   * - FF
     - -0.23 (early and late, ``coord_e_data``)
     - +3.21 (setup, ``coord_w_data[21]``)
     - 0

No port path meets an SRAM pin (0 in, 0 out, where the same search found
720 SRAM endpoints), so none of these figures, nor those of check B, rests
on the typical-only SRAM views. The clocks' minimum periods in the table
above count SRAM paths timed on those views with 10% derates, and are
estimates at SS and FF.

As a side run, the layout was also timed in OpenSTA from its netlist and
SPEF. Clock-to-output agreed within 0.4 ps, but OpenSTA gave up to 13.3 ps
more slack on input setup and hold at SS (18 arcs over 10 ps), 7.6 ps at TT
and 5.0 ps at FF. In the worst path an AO32 of the coordinate skid buffer
has A2 and A3 on one net, and the router's timer adds 12.5 ps for inputs
that switch together, which OpenSTA does not. The views are that much
pessimistic against sign-off's timer.

A view written in OpenSTA instead, from the same netlist and SPEF, was
tried and was worse: 1,120 faults at SS, 838 at TT and 534 at FF, with
the views optimistic by up to 31 ps on ``coord_e_ready``. The router's views
stay, and check A against OpenSTA stays failing at SS, listed in
``signoff/pending``::

   FAULT coord_w_data[2] clk setup at 0 ps input slew: view 756.82 ps,
     layout 770.11 ps, off by -13.29 ps
   FAIL ports ss: 18 faults
   PASS ports tt: 0 faults
   PASS ports ff: 0 faults

On route 4's SPEF, OpenSTA also
dropped 61,709 coupling entries on 316 scan enable nets that share their
names with their buffers; the current SPEF gives no such warning.

Model check B
-------------

``tests/cases/cie_pair.v`` abuts two copies: the east copy's ``coord_w_*``
and ``ring_w_*`` come from the west copy's ``coord_e_*`` and ``ring_e_*``,
and the west copy's ``coord_e_ready`` from the east copy's
``coord_w_ready``. OpenSTA times it from one view alone with
``tests/cases/cie_pair.sdc``: 27 ps setup and 8 ps hold uncertainty, 5%
early and late on the views' arcs, and both clocks reaching both clock pins
at the same time. Every one of the 75 connections must be timed for setup
and hold, with at least 0 ps of setup slack and the plan's 20 ps of hold.

.. list-table:: Worst slack of the pair (ps)
   :header-rows: 1

   * - Corner
     - Coordinate setup
     - Coordinate hold
     - Ready setup
     - Ready hold
     - Ring setup
     - Ring hold
   * - SS
     - 230.6
     - 199.8
     - 237.3
     - 230.4
     - 9,494.4
     - 271.2
   * - FF
     - 552.5
     - 93.9
     - 539.9
     - 103.9
     - 9,746.6
     - 127.2

The top's clock is propagated over wiring without delay, not left ideal.
Under an ideal clock OpenSTA takes the views' clock tree delay out of their
arcs, and so the latency derate: the same pair then read 25.6 ps (FF) to
36.8 ps (SS) more hold slack. The clock pins see zero slew in this check.

Route 4 and the current layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4
     - Current
   * - Check A, largest difference at SS, TT, FF (ps)
     - +3.28, +3.29, +3.30
     - +3.20, +3.20, +3.21
   * - Pair at SS, worst setup and hold (ps)
     - 214.4 and 202.1
     - 230.6 and 199.8
   * - Pair at FF, worst setup and hold (ps)
     - 554.3 and 92.7
     - 539.9 and 93.9

Failures seen
-------------

Each check was run on a bad input and failed:

- Check A with the TT view given as the FF view: 912 faults, the early
  clock-to-output up to 62.2 ps optimistic::

     FAULT coord_e_data[0] clk early at 0 ps input slew: view 240.13 ps, layout 183.68 ps, off by +56.45 ps
     FAIL ports ff: 912 faults

- Check B with the west copy's ``coord_e_ready`` tied to a top port in a
  scratch copy of the pair netlist::

     FAULT ready setup: 0 of 1 pins timed
     FAIL pair ff: 2 faults

  and at FF with the hold margin raised to 100 ps, four coordinate bits
  failed (93.9 ps at ``coord_w_data[63]``).
- The abstract check on the router's own abstract, which blocks the
  notch: 30 faults, such as
  ``M4 obstructs 28782144720 of the outline's 25758136080 square units``.

The targets also stopped with an error on a missing database and on a
missing ``sta``, and the judging script on a table with an unreadable line
and on a table cut after 100 rows (1,137 faults, arcs not timed).

Open and unchecked
------------------

- The views are functional only; no shift-mode view was written.
- The views were timed with the clock pins at zero and 40 ps slew only, and
  the pair at zero slew; the chip's clock slew at the pins is not known yet.
- Whether the chip's placer and router keep out of the L alone, reading
  the OVERLAP polygon, was not tried at a top.
- The views are pessimistic by up to 13.3 ps against OpenSTA on input
  setup and hold (see check A); which timer the chip signs off with decides
  whether that margin is real.
- The sessions that wrote the views read 0.2 ps of hold at FF on
  ``scan_in[14]``, since their SDC has no port drivers; the view's hold arc
  there asks the chip for that much delay ahead of the port.
