Integration notes
=================

These notes are for the chip team that places four ``cie`` copies side by
side. Ports, frames and registers are in the interface description; the
figures below come from the run named in each section (see ``runs/``).

Outline and abutment
--------------------

The macro is an L: its bounding box is about 215 x 134 um (width to height
1.6), with a notch of 30% of the width by 35% of the height cut out of the
north-east corner for the top level's thermal sensor. No cell, wire or
strap of the block enters the notch. Copies abut west to east with their
bounding boxes touching.

- Coordinate and ring ports sit on M4, west inputs and east outputs at
  identical y offsets, all below the notch's height, so the east pins of
  one copy meet the west pins of the next pin to pin.
- Every other port is on the south edge on M5: the image bus towards the
  south-west, the result stream under the notch, and the clocks and resets
  in the middle.
- The west-most copy's west inputs and the east-most copy's east outputs
  are the chip's ends of the chain. Tie ``coord_w_valid`` and
  ``ring_w_valid`` low at the west end and ``coord_e_ready`` high at the
  east end.

Clocks and resets
-----------------

- ``clk`` (1.125 GHz) and ``ring_clk`` (100 MHz) enter on the south edge
  and are asynchronous to each other. In route 4, ``clk`` reached its
  registers and macros 197 to 225 ps after the pin at SS, and ``ring_clk``
  73 to 75 ps.
- The west input and east output registers of each pass-through hang on
  one branch of their clock (within 2.3 ps in route 4), so the next copy's
  west register is timed against this copy's east register with equal
  latencies. The chip's clock tree must deliver the same pin arrival to all
  four copies within the skew that the abutted-pair check allows.
- Both resets are asynchronous at the pin and must be held low for at
  least 100 ns with both clocks running. Either may be applied alone; the
  interface description gives the outcome.

Register ring
-------------

A node executes a frame whose hop count reaches it at zero, so a copy is
addressed by its position: hop count 0 is the copy nearest the ring
controller. Each copy adds two ``ring_clk`` cycles to the ring.

Power
-----

The supply pins are the M9 straps of the block's mesh (1.6 um wide, on a
21.6 um pitch), for VDD and VSS. The chip connects its M9 or bump layer to
them. The specification allows 2% of static drop per rail for the whole
chip, shared between the levels. Fed at its own M9 pins, the block drops
1.01% on VDD (7.0 mV) and 0.67% on VSS with 59.2 mW (sign-off 2; an
estimate, since the SRAMs have typical views only), so the chip's grid
above it has 0.99% of VDD left.

Timing at the ports
-------------------

The block is closed with 310 ps outside for the coordinate ports (the
abutted neighbour), 440 ps for the south ports and 4 ns for the ring ports,
counted from the mean clock arrival at the block's registers. ``make
views`` writes Liberty views at SS, TT and FF and the LEF abstract into
``build/views``. The abstract gives the L as an OVERLAP polygon, which needs
an OVERLAP layer in the chip's technology LEF. Two abutted copies timed
from the views alone meet setup and hold at SS and FF with at least 97 ps
of hold slack. The SS view is up to 15.3 ps pessimistic on some input
arcs against the extracted layout (see the README).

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
delays move by the difference in arrival.

======== ================ ================ ================
Clock    SS early / late  TT early / late  FF early / late
======== ================ ================ ================
clk      197.3 / 232.3 ps 145.8 / 170.1 ps 116.3 / 135.9 ps
ring_clk 68.2 / 80.3 ps   49.9 / 58.5 ps   39.7 / 46.3 ps
======== ================ ================ ================

Two points go beyond the block's own files:

- Each reset pin has an input delay of 0 at its own clock, so that a timer
  counts its synchronizer as constrained. The reset's bound is unchanged.
- The kit's clock gate passes the rising edge only through its default arc,
  and OpenSTA disables that arc when the scan enable is held high. In shift
  mode every register behind a gate is then left without a clock (8514
  endpoints). Like sign-off, we time with copies of the SEQ libraries in
  which the gate's falling arc has no ``when`` condition. A chip team timing
  shift mode in OpenSTA needs the same copies.

``make check_integration_sdc`` reads both files into OpenSTA with the routed
netlist, its SPEF and the SS libraries. No name is unmatched and
``check_setup -verbose`` reports nothing. The block's files, read in the same
session, give the same setup and hold slack at 16 ports to within
0.001 ps. After a new layout the check fails and prints the new arrivals.

At the chip the scan chains run through the copies: ``scan_out[i]`` of one
copy drives ``scan_in[i]`` of its east neighbour, and chain 15 runs on
``ring_clk``. ``make views_shift`` writes shift-mode views at SS and FF, and
``make check_abutted_pair_shift`` times two abutted copies from them with
their chains in series and both clocks at 10 ns. The link has no wire delay
in this check, and a routed link between the south-edge pins only adds hold
slack. Every chain meets the plan's 20 ps of hold:

====== ==================== =====================================
Corner Worst setup slack    Worst hold slack
====== ==================== =====================================
SS     9565.7 ps (chain 14) 181.5 ps (chain 15)
FF     9738.6 ps (chain 14) 83.7 ps (chain 15), 85.2 ps (chain 9)
====== ==================== =====================================
