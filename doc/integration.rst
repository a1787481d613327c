Integration notes
=================

These notes are for the chip team that places four ``cie`` copies side by
side. Ports, frames and registers are in the interface description. Every
figure names the run that made it (see ``runs/``); sign-off 4 is the
closing run of the released layout.

Placing four copies
-------------------

The block is an L. Its bounding box is 214.488 x 134.190 um (width to
height 1.60), with a notch of 64.368 x 46.980 um (30% of the width, 35% of
the height) cut out of the north-east corner for the chip's thermal sensor
of each copy. No cell, wire or strap of the block enters the notch.

- The four copies stand in one row, west to east, all in the same
  orientation (R0, north up), at a pitch of 214.488 um, so their bounding
  boxes touch. The notches then stand at the same place in each copy.
- Coordinate and ring ports sit on M4, west inputs and east outputs at
  identical y offsets below the notch, so the east pins of one copy meet
  the west pins of the next pin to pin. ``flow/pin_order.csv`` gives every
  signal pin's edge, layer and offset.
- Every other port is on the south edge on M5: the image bus towards the
  south-west, the result stream under the notch, and clocks, resets and
  scan in the middle.
- The west-most copy's west inputs and the east-most copy's east outputs
  are the chip's ends of the chain. Tie ``coord_w_valid`` and
  ``ring_w_valid`` low at the west end and ``coord_e_ready`` high at the
  east end.
- The LEF abstract gives the outline as a rectangle with the L as an
  OVERLAP polygon, and blocks every occupied layer over the L alone, so
  the notch stays free of the block's shapes. The platform's technology
  LEF has its OVERLAP layer commented out. A reader without the layer
  skips the polygon, which comes last, and keeps the rest. The chip's
  technology LEF must define OVERLAP for a placer to see the L.

Speed grades
------------

The block comes in two grades of the same function, outline and pins.
Release 1.1 is closed with ``clk`` at 1,125 MHz and release 2.0 at 1,250
MHz, both at SS with 5% OCV. Either grade takes the same array slot: the
LEF outline, every pin shape, the pin order and the port list are equal
(``make check_footprint_1250`` compares release 2.0's LEF with release
1.1's and lets only the obstructions differ; in sign-off 6 the two files
came out byte for byte equal). The chip takes, for each copy, that
release's whole set of files, since the Liberty views, the integration
SDCs, the netlists, the SPEF and the GDS are the grade's own; one grade
for all four copies is the simple case.

- A chip clocked at 1,125 MHz or slower can take either grade. Release
  2.0 holds more SLVT cells (13.7% against 4.8%) and leaks 1.13 mW at TT
  against release 1.1's 1.09 mW (sign-off 6, estimates), so release 1.1
  is the better choice there. The release notes give each grade's power.
- A chip clocked above 1,125 MHz, up to 1,250 MHz, takes release 2.0.
- The ring clock, the shift mode, the port budgets in ps, the reset rules
  and the cycle counts of throughput and latency are the same for both.
  The minimum reset length of 100 ns is 125 core cycles at 1,250 MHz.
- The abutted pair was checked for two copies of one grade (model check B
  at each grade's period) and for a copy of each grade side by side, in
  either order, at release 1.1's period in both modes (``make
  check_mixed_row`` and ``check_mixed_row_shift``, from sign-off 6's
  views): every link passes, the worst hold 80.8 ps at FF (scan links
  into a release 2.0 copy in the east) and the worst setup 209.3 ps at SS
  (``runs/speed_1250.rst``, "Read after sign-off 6"). A row that mixes the
  grades therefore runs at 1,125 MHz at most, and each copy takes its own
  release's files.

Release 2.0's files are under ``views/cie_1250/`` and
``constraints/cie_1250/integration/``, and ``make handoff_1250`` collects
them. Release 1.1's stay under ``views/`` and ``constraints/integration/``.

Release 3.3 brings both grades to the compact footprint in one layout,
and releases 3.4 and 3.5 replace it with the same footprint and grades. Its
GDS, LEF (release 3.0's, byte for byte), netlist, SPEF, Liberty views and
shift views are the same for every part; a part is binned at test, and the
chip reads the grade's own integration SDC (``constraints/cie_grades/
integration_1250/`` or ``integration_1125/``, which differ in the period
and the bounds equal to it). A row of release 3.3 copies can mix bins: it
runs at the slowest copy's grade, with that grade's SDC for every copy.
Model check B passes for the abutted pair of releases 3.3 to 3.5 at 800 ps and at
888.88 ps. ``make handoff_grades`` writes one hand-off folder for each
grade.

Compact footprint
-----------------

Release 3.0 is release 1.1's function, clocks, ports and timing budgets in
a smaller L: a bounding box of 191.808 x 119.88 um (22,994 um2, 80% of
release 1.1's 28,782 um2), with a notch of 57.564 x 41.85 um in the
north-east corner. Four copies stand in one row at a pitch of 191.808 um,
all R0, and the row takes a fifth less area than one of the larger
footprint.

- Pin names, layers, edges and the order along each edge are release
  1.1's. The positions are new and stand in
  ``flow/compact/pin_order.csv``: the coordinate and ring pins on M4 from
  1.596 to 37.116 um on both the west and east edges (at equal offsets, so
  copies meet pin to pin), the image bus from 9.612 um, ``clk`` at 95.916
  um and the result stream from 146.220 to 179.820 um on the south edge.
- The chip takes release 3.0's own LEF, Liberty views, integration SDCs
  (``views/cie_compact/``, ``constraints/cie_compact/integration/``),
  netlists, SPEF and GDS; ``make handoff_compact`` collects them.
- A row may not mix the compact footprint with the larger one: the die
  heights differ (119.88 against 134.190 um) and the pass-through pins lie
  at other offsets, so the east pins of one copy would not meet the west
  pins of the next. A row of compact copies uses the compact files for all
  four.
- The clock, reset and scan rules, the ring framing and the cycle counts
  are those of release 1.1. Model check B was run on two compact copies at
  888.88 ps.

Spare cells and metal-only fixes
--------------------------------

Release 3.1 is release 3.0 with 55 groups of spare cells in its base
layers (specification, "Spare cells"). Its LEF, outline, pins and pin
positions equal release 3.0's, so a chip takes release 3.1 in place of
release 3.0 without moving anything, and a row of compact copies may mix
neither with the larger footprint. Its own views, integration SDCs,
netlists, SPEF and GDS come from ``make handoff_spare``
(``views/cie_spare/``, ``constraints/cie_spare/integration/``).

A fix found after the base masks of release 3.1 are made is ordered as a
metal-only ECO:

- The fix is written as a gate-level change on the released netlist
  (``eco/metal_dry_run/change.eco`` shows the form): new gates by kind,
  the existing driver pins that they tap, and the input pins that they
  take over. ``make metal_eco_layout`` maps it onto the nearest free
  spares of the released database, reroutes only the changed nets and
  repairs timing with spare buffers only. No cell is added, moved,
  resized or removed, and fillers and decaps stay.
- The masks that change are M1 to M6 and V1 to V5: the router's wires and
  vias, with the M1 landing pads of the V1 vias over the cells' pins. M7
  to M9, the power grid and every layer from V0 down stay as they were.
  A change needing a long net may reach M7, but never M8 or M9.
- The block comes back with a new GDS, DEF, both netlists, SPEF, Liberty
  views and integration SDCs. The LEF, pins, pin order and outline do
  not change, and sign-off's frozen check proves it (``keep`` with
  ``base_layers``, ``pins``, ``pin_order`` and ``outline``, started from
  the released DEF). The chip team times the new views and SDCs at the
  top, since the ports' arcs can move by a few ps.
- The new GDS is compared with the released one layer by layer (``make
  metal_eco_gds_compare``): every cell placement and every layer below M1
  must be equal, and the report lists the layers that changed, which are
  the masks to order. A chip-level XOR of the same layers is expected to
  be empty below M1 too.

The dry run of this flow on release 3.1 (``runs/metal_eco.rst``) used 11
spare cells in two groups for a new status bit and changed 24 nets.

Clocks
------

``clk`` (1.125 GHz) and ``ring_clk`` (100 MHz) enter on the south edge and
are asynchronous to each other. The chip must deliver each to the four
copies' pins at the same time, within the skew that its own flat timing
allows. Inside the block, the arrivals below are those of each release's
sign-off run in sign-off 8 (release 3.1: sign-off 9), as ``make signoff_paths`` prints them from the
run's timing reports. Sign-off counts from the clock edge at the input of
the driver that the block's SDC puts on each clock port (a BUFx4 with no
input slew), and takes each register's arrival midway between early and
late, so that the OCV derates cancel. Both modes give the same figures.

- At the pin is the arrival at the clock pin itself, that is the driver's
  delay into the pin's net. Subtract it to count from the pin.
- Earliest register and latest register are the extremes over the
  clock's registers (7,969 for ``clk`` and 188 for ``ring_clk`` in
  releases 1.0 to 3.0). The latest register gives the insertion delay.
- Mean is over the same registers. The block's port budgets count from
  it.

.. list-table:: Clock arrival in the block, sign-off 8 (releases 1.0 to 3.0) and sign-off 9 (release 3.1), ps
   :header-rows: 1

   * - Release
     - Clock
     - Corner
     - At the pin
     - Earliest register
     - Mean
     - Latest register (insertion)
   * - 1.0 (large footprint, 1,125 MHz)
     - ``clk``
     - SS
     - 11.1
     - 203.7
     - 216.1
     - 230.0
   * -
     - ``clk``
     - FF
     - 5.8
     - 114.7
     - 126.1
     - 134.6
   * -
     - ``ring_clk``
     - SS
     - 6.5
     - 71.5
     - 72.6
     - 73.7
   * -
     - ``ring_clk``
     - FF
     - 3.4
     - 40.8
     - 41.9
     - 43.2
   * - 1.1 (large footprint, 1,125 MHz)
     - ``clk``
     - SS
     - 11.1
     - 203.8
     - 216.2
     - 230.1
   * -
     - ``clk``
     - FF
     - 5.8
     - 114.7
     - 126.2
     - 134.6
   * -
     - ``ring_clk``
     - SS
     - 6.6
     - 71.6
     - 72.7
     - 73.7
   * -
     - ``ring_clk``
     - FF
     - 3.4
     - 40.9
     - 42.0
     - 43.2
   * - 2.0 (large footprint, 1,250 MHz)
     - ``clk``
     - SS
     - 13.3
     - 204.2
     - 220.4
     - 232.5
   * -
     - ``clk``
     - FF
     - 6.9
     - 117.6
     - 128.1
     - 136.1
   * -
     - ``ring_clk``
     - SS
     - 9.8
     - 78.3
     - 79.2
     - 80.2
   * -
     - ``ring_clk``
     - FF
     - 5.0
     - 44.7
     - 45.3
     - 46.1
   * - 3.0 (compact footprint, 1,125 MHz)
     - ``clk``
     - SS
     - 3.6
     - 198.6
     - 215.6
     - 228.8
   * -
     - ``clk``
     - FF
     - 1.9
     - 117.2
     - 128.5
     - 141.2
   * -
     - ``ring_clk``
     - SS
     - 16.0
     - 87.1
     - 88.0
     - 89.0
   * -
     - ``ring_clk``
     - FF
     - 8.2
     - 48.5
     - 49.6
     - 50.3
   * - 3.1 (compact footprint with spare cells, 1,125 MHz; sign-off 9)
     - ``clk``
     - SS
     - 9.4
     - 209.5
     - 221.3
     - 233.4
   * -
     - ``clk``
     - FF
     - 4.8
     - 121.0
     - 129.1
     - 138.0
   * -
     - ``ring_clk``
     - SS
     - 17.2
     - 88.3
     - 89.5
     - 90.4
   * -
     - ``ring_clk``
     - FF
     - 8.8
     - 49.2
     - 50.2
     - 51.1

Release 3.1 counts its 55 spare flops among the registers (8,023 on
``clk`` and 189 on ``ring_clk``).

Clock gates and the SRAM clock pins are not among sign-off's registers.
The speed grade record ("Read after sign-off 6") gives the SRAM pins'
arrivals at SS for releases 1.0 and 2.0, and release 3.0's project checks
hold them within 10 ps of the registers' mean. ``make check_clock_tree``
reads the flow's own SPEF and counts gates and SRAMs among its sinks. Its
figures differ from these by a few ps: release 3.0's ``ring_clk``
insertion at SS, for example, reads 84.3 ps there against 89.0 ps here.

The west input and east output registers of each pass-through hang on one
branch of their clock, within 3.2 ps of each other at SS and 3.8 ps at FF,
so the next copy's west register is timed against this copy's east
register with equal latencies. Two abutted copies timed from the views
alone keep at least 99.7 ps of hold at FF on the coordinate links, 108.9 ps
on ready and 132.9 ps on the ring (model check B). Inside the block, hold
at FF is at least 13.1 ps (sign-off's slack check), which leaves margin for
the few ps by which flat timing of the copies reads worse than the block
alone.

Resets
------

Both resets are asynchronous at the pin and synchronized in their own
domain. Each must be held low for at least 100 ns (10 ``ring_clk``
cycles) with both clocks running. Either may be applied alone, and the two
may be released in either order; the interface description gives the
outcome of each. After a core reset ``img_ready`` stays low until the ring
node has sent the configuration again.

From release 1.1 no spacing between resets is needed: the handshake's
model (specification, "Resets") passes two resets of either domain at any
spacing, and the reset pairs of the bench pass at spacings of 0 to 8 ring
cycles under synchronizer skew. Three conditions remain, and the chip must
meet them:

- each reset is held low for at least 100 ns, which covers the 6 ring
  cycles that three resets in a row need;
- at power-up both resets are asserted together and held together for at
  least 4 ring cycles;
- the core clock runs at least as fast as ``ring_clk``, as it does in both
  modes.

Release 1.0 needs at least 4 ``ring_clk`` cycles (pin high) between two ring
resets. With 1 to 3 cycles its ring node can take the core's
acknowledgement of the first reset as one of the second, and an image that
starts before the resend can run with a cleared configuration.

Image bus and coordinate stream
-------------------------------

Each copy pairs the images on its coordinate stream with those on its
image bus by image number and order (interface description, "Pairing
coordinates with images"). The chip sends every image on every copy's bus,
in the coordinate stream's order, with numbers counting up by one. The
stream may lose whole images only in resets of copies west of a copy, and
fewer than four in a row: one copy holds at most three beats, but copies
reset together can lose more. From release 3.5 a copy's loader starts at
most 64 images past the last image whose coordinates it has taken, and
then holds ``img_ready`` low until coordinates come, so the chip must not
hold the coordinate stream back until an image bus takes a beat.

Register ring
-------------

A frame is six bytes with ``ring_w_valid`` high throughout and low for at
least one cycle between frames. A node executes a frame whose hop count
reaches it at zero, so a copy is addressed by its position: hop count 0 is
the copy nearest the ring controller. Frames of another length are
forwarded but never executed. After a ring reset a node waits for a low on
``ring_w_valid`` before it takes a frame. Each copy adds two ``ring_clk``
cycles to the ring.

Power
-----

The supply pins are the M9 straps of the block's mesh (1.6 um wide, on a
21.6 um pitch), for VDD and VSS. The chip connects its M9 or bump layer to
them. The specification allows 2% of static drop per rail for the whole
chip, shared between the levels. Fed at its own M9 pins, the block drops
0.86% on VDD (6.0 mV) and 0.61% on VSS (4.3 mV) at 59.1 mW (sign-off 4;
estimates, since the SRAMs have typical views only). The chip's grid above
the block therefore has 1.14% of VDD and 1.39% of VSS left.

Release 3.0 puts the same cells in about 30% less row area, and its M6
straps are on a 10.8 um pitch instead of 5.4 um. It drops 0.77% on VDD and
1.07% on VSS (sign-off 8, estimates), so the chip's grid above a compact
copy has 1.23% of VDD and 0.93% of VSS left. The worst point of each rail
is an SRAM clock buffer at the top of a pin channel.

Release 3.2 drops 0.83% on VDD and 0.98% on VSS (its sign-off run,
estimates), so the chip's grid above it has 1.17% of VDD and 1.02% of VSS
left. Its worst point is bank 0's clock gate at the top of that channel.

Release 3.3 has M5 straps at half release 3.2's pitch, under the same LEF.
It drops 0.66% on VDD and 0.64% on VSS at 1,250 MHz and 0.60% and 0.58% at 1,125 MHz
(its sign-off runs, estimates), within release 3.2's figures at either
grade, so a chip that kept 1.17% of VDD and 1.02% of VSS for release 3.2
takes release 3.3 of either grade in its place. Release 3.2's grid would
have dropped 1.09% on VDD at 1,250 MHz, which is why the grid changed.
Release 3.4 has release 3.3's grid and drops 0.56% and 0.53% at 1,250 MHz
and 0.51% and 0.48% at 1,125 MHz, and release 3.5 0.50% and 0.72% at 1,250
MHz and 0.45% and 0.65% at 1,125 MHz, so the same share holds for both.

The chip budgets each copy's power on the workload and with the clocks
running and nothing to do. Both are at TT with the sign-off parasitics,
and include the fixed figures that the specification counts for the
SRAMs (3 mW a bank, 1 mW a small buffer, 16 mW a copy). They are
estimates, since the SRAMs have typical views only.

.. list-table::
   :header-rows: 1

   * - Release
     - Workload, one copy
     - Workload, four copies
     - Idle, one copy
     - Idle, four copies
   * - 3.1
     - 59.35 mW
     - 237.4 mW
     - 45.77 mW
     - 183.1 mW
   * - 3.2
     - 47.69 mW
     - 190.8 mW
     - 21.63 mW
     - 86.5 mW
   * - 3.3 at 1,125 MHz
     - 48.00 mW
     - 192.0 mW
     - 21.60 mW
     - 86.4 mW
   * - 3.3 at 1,250 MHz
     - 51.43 mW
     - 205.7 mW
     - 22.09 mW
     - 88.4 mW
   * - 3.4 at 1,125 MHz
     - 48.73 mW
     - 194.9 mW
     - 22.28 mW
     - 89.1 mW
   * - 3.4 at 1,250 MHz
     - 52.24 mW
     - 209.0 mW
     - 22.85 mW
     - 91.4 mW
   * - 3.5 at 1,125 MHz
     - 47.94 mW
     - 191.8 mW
     - 21.85 mW
     - 87.4 mW
   * - 3.5 at 1,250 MHz
     - 51.37 mW
     - 205.5 mW
     - 22.37 mW
     - 89.5 mW

The workload figure is the bench's sustained run, 2,048 clusters an image
at 1,323 cycles an image, over its steady window; ``make idle_power``
gives the idle one, with the configuration loaded over the ring, both
clocks running, no image and no coordinates (``runs/power.rst``). Without
the SRAMs' fixed figures the idle copy draws 29.77 mW in release 3.1 and
5.63 mW in release 3.2, most of it the clock tree and the ungated
registers; release 3.2's SRAM clocks are gated off when idle. Release
3.3's idle copy draws 5.60 mW at 1,125 MHz and 6.09 mW at 1,250 MHz
without them, release 3.4's 6.28 mW and 6.85 mW, and release 3.5's
5.85 mW and 6.37 mW.

Scan
----

The block has 16 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with
``scan_en`` high. Chains 0 to 14 run on ``clk`` and hold 531 or 532 flops
each; chain 15 holds the 188 flops of the ring domain and runs on
``ring_clk``. The scan flops have only a QN output, so the data inverts
at each stage. Release 3.2's chains hold 534 or 535 flops and 190, in an
order taken clock leaf by clock leaf, and its SRAMs get no clock while
``scan_en`` is high, so shift leaves their contents as they were. Release
3.4's chains hold 538 flops each and 214 on ``ring_clk``, and release
3.5's 535 or 536 and 214. ``make check_scan`` shifts patterns through every chain of
the routed netlist and compares what leaves each ``scan_out``. At the chip, ``scan_out[i]`` of one copy drives ``scan_in[i]`` of its east
neighbour; the shift-mode figures at the chain ends are below.

Timing at the ports
-------------------

The block is closed with 310 ps outside for the coordinate ports (the
abutted neighbour), 440 ps for the south ports and 4 ns for the ring ports,
counted from the mean clock arrival at the block's registers. ``make
views`` writes Liberty views at SS, TT and FF and the LEF abstract, and
shift-mode views at SS and FF; the release commits the first four in
``views/``. Every port arc of the SS, TT and FF views lies within 10 ps of
OpenSTA's timing of the extracted layout (model check A, 618 arcs at each
corner, sign-off 4).

Hand-off
--------

``make handoff HANDOFF_RUN=NAME`` collects the block's deliverables in
``build/handoff``, where ``NAME`` is the run that made the layout as the run
table gives it. The target stops, and leaves no folder, when an input is
missing or empty, when the GDS or DEF is not the one the sign-off read, when
the run record's figures differ from the sign-off report, when the two
netlists do not hold the same logic cells or when the layout's pins differ
from the pin order file.

.. list-table:: Hand-off files
   :header-rows: 1

   * - File
     - Contents
   * - ``cie.gds``
     - Routed and filled layout. The SRAMs are black boxes.
   * - ``cie.lef``
     - Abstract with the L outline (see "Timing at the ports")
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``
     - Liberty views of the functional mode at SS, TT and FF
   * - ``cie_shift_ss.lib``, ``cie_shift_ff.lib``
     - Liberty views of the scan shift mode at SS and FF
   * - ``cie.v``
     - Final netlist without taps, fillers and decaps, as timed with the SPEF
   * - ``cie_physical.v``
     - Final netlist with every cell, taps, fillers and decaps included, and
       with the VDD and VSS connections
   * - ``cie.spef``
     - Parasitics extracted from the routed layout
   * - ``cie_func.sdc``, ``cie_shift.sdc``
     - Integration constraints of the functional and shift modes
   * - ``pin_order.csv``
     - Edge, layer and offset of every signal pin
   * - ``signoff_report.json``, ``signoff.csv``, ``signoff.txt``
     - Sign-off report, its recorded figures and a summary of its checks and
       slacks
   * - ``MANIFEST.txt``
     - Size and SHA-256 of every file, the commit (marked when the working
       tree differed from it), the run and the sign-off verdict

The pin order file is the only source of pin placement. The floorplan places
every port at the edge, layer and offset it gives, and stops on a port that
is missing or off its tracks. An offset is the pin centre in um, the y
coordinate on the west and east edges and the x coordinate on the south edge.
The supply pins are the M9 straps and are not listed. ``make check_pin_order
PIN_DEF=DEF`` compares the pins of a placed or routed DEF with the file, and
also checks that every west pin has its east twin at the same offset and
layer.

Release 3.0 has its own pin order file, ``flow/compact/pin_order.csv``,
which ``make pins_compact`` writes from release 1.1's and the compact
outline; ``make handoff_compact`` collects its files in
``build/handoff_compact`` and requires its ``pin_order.csv`` to equal that
file.

Integration constraints and scan chaining
-----------------------------------------

``constraints/integration/cie_func.sdc`` and ``cie_shift.sdc`` carry the
block's functional and shift constraints to the chip team with every number
written out, so they need no helper procedure: clocks, derates, case
analysis, drivers, loads, port delays and each exception with its reason.
The block counts its port budgets from the mean clock arrival at its
registers. The integration files count them from the clock ports instead,
with the arrival at SS added, so their port delays hold at SS and for the
routed layout that the arrivals were measured on. At another corner the
delays move by the difference in arrival, which the clock section above
bounds.

Both files are generated. ``make integration_sdc`` reads the final netlist
and SPEF of the layout in ``INTEGRATION_LAYOUT`` (by default
``build/cie/final``) into OpenSTA at SS, one session for each mode, with the
block's own SDC. For each clock it takes the register nearest the mean
arrival, as the block's port budgets do, and fills its early and late
arrival into the templates ``constraints/integration/cie_func.sdc.in`` and
``cie_shift.sdc.in``. The files go to ``build/integration/sdc``, and the
committed copies are those of the released layout. Sign-off compares them
with the ones built, so a changed arrival, or a file edited by hand, fails
it. The arrivals of the closing layout (sign-off 4) are the same in both
modes:

======== ===================== =========================================
Clock    SS early / late       Reference register
======== ===================== =========================================
clk      198.115 / 232.464 ps  ``u_sampling.u_pixel_select.g_lane[2]``
                               ``.g_corner[2].corner_pixel[2]``
ring_clk 66.965 / 79.225 ps    ``u_ring_node.write_data[12]``
======== ===================== =========================================

Generated for that layout, both files have the same commands and numbers
as the copies written by hand before them. Release 2.0's files, in
``constraints/cie_1250/integration/``, are written the same way from its
own template (``clk`` at 800 ps) and layout, with ``clk`` at 201.710 /
236.471 ps and ``ring_clk`` at 71.505 / 84.374 ps (sign-off 6). An ECO's layout gets files of
its own with ``INTEGRATION_LAYOUT=build/eco/NAME/final`` and
``INTEGRATION_DIR=build/eco/NAME/integration``.

The shift files of releases 3.4 and 3.5 (``constraints/cie_grades/cie_shift.sdc`` for
the block, ``cie_shift.sdc.in`` beside it for the integration files) leave
``scan_en`` free instead of holding it at 1, with the shift budget of 4 ns
outside at both clocks. That mode then times shift, capture at the shift
speed and the turnaround between them: the enable's paths to every scan
flop, clock gate and SRAM clock gate, and through the gates at the scan
outputs. A chip team times ``scan_en`` from its own spine to each copy
with these files. Their shift views carry its setup and hold arcs
to ``clk`` and ``ring_clk`` and its arcs to each ``scan_out``. The
integration check compares register paths only, since the block's file
reads a path from an input straight to an output one clock arrival worse
than the integration file does. Releases 1.0 to 3.3 hold ``scan_en`` at 1
in shift and at 0 in functional mode, so their files time no path from it.

Two points go beyond the block's own files:

- Each reset pin has an input delay of 0 at its own clock, so that a timer
  counts its synchronizer as constrained. The reset's bound is unchanged.
- The kit's clock gate passes the rising edge only through its default arc,
  and OpenSTA disables that arc when the scan enable is held high. In the
  shift mode of releases 1.0 to 3.3 every register behind a gate is then
  left without a clock (8514 endpoints). Like sign-off, we time with copies
  of the SEQ libraries in which the gate's falling arc has no ``when``
  condition. A chip team timing those files in OpenSTA needs the same
  copies. The files of releases 3.4 and 3.5 were checked with the same copies only.

``make check_integration_sdc`` reads both files into OpenSTA with the routed
netlist, its SPEF and the SS libraries. No name is unmatched and
``check_setup -verbose`` reports nothing. The block's files, read in the same
session, give the same setup and hold slack at 16 ports to within
0.001 ps. On files of an older layout the check fails and prints the new
arrivals.

At the chip the scan chains run through the copies: ``scan_out[i]`` of one
copy drives ``scan_in[i]`` of its east neighbour, and chain 15 runs on
``ring_clk``. ``make views_shift`` writes shift-mode views at SS and FF, each
in a session with only its own corner's libraries loaded, from the shift SDC
without its port drivers.

``make check_shift_views`` compares both views with OpenSTA's timing of the
extracted layout, from the same SDC, as model check A does for the
functional views. The layout is timed with the SEQ copies. With the kit's
libraries, chains 0, 7, 8, 10 and 11, which begin and end behind a clock
gate, have no port path at all at SS. Every chain must have setup and hold
arcs at its ``scan_in`` and a clock-to-output arc, late and early, at its
``scan_out``, all from its own clock, and every port arc must lie within
10 ps of the layout. On the closing layout (sign-off 4) all 650 port arcs of
each view pass:

====== ========================= ====================================
Corner Scan arcs                 Largest difference, scan ports / all
====== ========================= ====================================
SS     16 setup, 16 hold, 32 CQ  1.39 ps (``scan_out[15]``) / 3.92 ps
FF     16 setup, 16 hold, 32 CQ  0.38 ps (``scan_out[15]``) / 0.63 ps
====== ========================= ====================================

CQ counts the clock-to-output groups, one late and one early for each
``scan_out``. The largest difference over all ports is the hold of
``res_ready`` at SS and the setup of ``coord_w_data[7]`` at FF, with the
view the more pessimistic in both.

``make check_abutted_pair_shift`` times two abutted copies from the views with
their chains in series and both clocks at 10 ns. The link has no wire delay
in this check, and a routed link between the south-edge pins only adds hold
slack. Every chain meets the plan's 20 ps of hold:

====== ==================== =====================================
Corner Worst setup slack    Worst hold slack
====== ==================== =====================================
SS     9570.6 ps (chain 2)  178.5 ps (chain 15)
FF     9756.4 ps (chain 0)  82.0 ps (chain 15)
====== ==================== =====================================

These figures come from the views of the closing layout (sign-off 4).
