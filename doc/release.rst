Releases
========

Release 3.5
-----------

Release 3.5 is release 3.4 with the coordinate input's pairing rule
replaced, so that every image on the coordinate stream is paired with the
image of the image bus that it belongs to, whatever the order of the
loader's, the window's and the stream's events
(``eco/grades/pairing.patch``, specification, "Release 3.5"). It keeps
release 3.4's register read and shift timing repairs, and is laid out again
in the same outline with the same floorplan, pin file, macro row, grid,
spare plan and flow settings, except that the gates of banks 1 to 3 are
ICGx3 after the tree. ``make grades_src`` applies the patches and the bench
cases of ``eco/grades/bench.patch``, ``make gds_grades`` builds the layout,
``signoff/cie_grades_1250.toml`` and ``signoff/cie_grades_1125.toml`` sign
it off, and ``make handoff_grades`` writes the hand-off. The cases, the
layout runs and the recorded sign-off are in ``runs/stream_pairing.rst``,
the hand-off and release runs in ``runs/release_9.rst``.

The chip team takes release 3.5 in place of releases 3.3 and 3.4 at either
grade.

What differs for the chip team, against release 3.4:

.. list-table::
   :header-rows: 1

   * - File or figure
     - Change
   * - Pairing
     - each coordinate image is paired with its own image of the image
       bus, by number and order; an abandoned image is skipped however
       many later images the loader has taken, and a loaded image whose
       coordinates are all lost west of the copy is dropped, with the
       skipped bit of STATUS, once a beat of a later image arrives
   * - ``img_ready``
     - also low, with the first two template beats of an image taken,
       while 64 images that the loader has started follow the last image
       whose coordinates the copy has taken; the chip must not hold the
       coordinate stream back until an image bus takes a beat
   * - STATUS
     - the skipped bit is also set by a loaded image whose coordinates
       never reach the copy
   * - Speed
     - the same layout meets ``clk`` at 800 ps (setup +35.0 ps at SS) and
       at 888.88 ps (+123.9 ps), with hold +31.7 ps at SS and +11.2 ps at
       FF (release 3.4: +23.1, +112.0, +31.8 and +13.3 ps)
   * - Power
     - 51.37 mW at TT on the workload at 1,250 MHz (goal 53.6 mW) and
       47.94 mW at 1,125 MHz (goal 50 mW), against release 3.4's 52.24 and
       48.73 mW; idle 21.85 and 22.37 mW per copy with the SRAMs' fixed
       figures; estimates
   * - IR drop
     - 0.50% and 0.72% at 1,250 MHz and 0.45% and 0.65% at 1,125 MHz
       (VDD, VSS), within release 3.2's 0.83% and 0.98%, so the chip's
       share stays as it was at either grade; estimates
   * - ``cie.gds``, ``cie.spef``, ``cie.v``
     - a new placement and routing: 47,407 placed cells of the design and
       619 spare cells in 56 groups (release 3.4: 47,403 and 597 in 54),
       2,491 hold buffers (2,656), 8.3% SLVT (11.7%); global routing ends
       with three gcell edges one track over, tracks free, and detailed
       routing is clean
   * - Scan chains
     - 535 or 536 flops in each of chains 0 to 14 and 214 in chain 15
       (release 3.4: 538 and 214); the design has 8,242 flops with the
       spares' (8,284): the coordinate input has 8 fewer, and synthesis
       drops 33 window flops and 3 loader flops that held image number bit
       1, which only pairing by number read
   * - Clock tree
     - the gates of banks 1 to 3 are ICGx3 and bank 0's ICGx5; SRAM pins
       -0.4 to +2.0 ps at SS and -6.6 to +1.3 ps at FF of the registers' mean
   * - Metal-only fixes
     - every register output and constrained net keeps at least 30 ps of
       setup slack at SS at 800 ps (8,242 outputs, 42,099 nets), so the
       taps of the metal-only ECO flow are open in every unit at both
       grades; a tap whose branch costs more than its net's slack, as the
       dry run's 20 um branch (36 ps) would, still needs its own run at 800
       ps

What does not differ: the LEF (release 3.0's, byte for byte), the pin
order file, the ports, clocks, mode names, port budgets and cycle counts,
and the released bench files. The integration SDCs of both grades differ
only in the clock arrivals that they are written from.

Release 3.5's recorded sign-off runs give SIGNOFF PASS at both grades,
with every project check passing on its layout (``runs/stream_pairing.rst``),
and its release runs (``runs/release_9.rst``), beside the lock, pass with
all 21 planted faults caught at 1,250 MHz and all 4 at 1,125 MHz and every
control mutant caught, so release 3.5 is signed off at both grades.

Which releases carry each pairing fault (the cases are in
``runs/stream_pairing.rst``):

.. list-table::
   :header-rows: 1

   * - Fault
     - Releases
   * - An abandoned image's verdict lasts until the loader starts the next
       image of its number: the image four after it can be skipped and its
       half left loaded, and an abandoned image's coordinates can be
       sampled with a later image's pixels
     - 1.0 to 3.3
   * - A whole image after three abandoned ones is taken against the image
       before it of its number while that image still holds the half (in
       releases 1.0 to 3.3 the copy stops instead)
     - 1.0 to 3.4
   * - The fourth abandoned image of a number that waits for the stream is
       sampled with a later image's pixels
     - 1.0 to 3.4
   * - An abandoned image whose coordinates are lost west of the copy makes
       it take the image four after it without waiting for its pixels
     - 3.4
   * - A loaded image whose coordinates are lost west of the copy keeps its
       half, and the copy stops until a core reset
     - 1.0 to 3.4
   * - Three images lost in a row: the image after them is taken without
       waiting for its pixels (3.4), or the copy stops (1.0 to 3.3)
     - 1.0 to 3.4

Open items of release 3.5:

- A whole ``make signoff`` with release 3.5 in its chains was not run.
- The lost coordinates are run in the one-copy bench, left out at its west
  port; the array bench does not aim at an image lost whole.
- Releases 3.4 and 3.5's shift files were checked in OpenSTA with the SEQ
  copies only (integration notes).
- Counting the clock gates' own clock pins, the tree's skew is 156.0 ps at
  SS; over registers and macros it is 29.0 ps.

Release 3.4
-----------

Release 3.4 is built from commit ``b201277``; the tree now builds release
3.5. It is release 3.3 with three repairs, laid out again in the same
outline with the same floorplan, pin file, macro row, grid, spare plan,
SRAM clock gates and flow settings, and signed off at both grades:

- the coordinate input keeps each abandoned image's verdict until the
  coordinates of that image come, and keeps a loaded image's offset until
  its half is released (``eco/grades/pairing.patch``);
- a register read returns one value in its four data bytes
  (``eco/grades/register_read.patch``);
- shift mode leaves ``scan_en`` free, so that its setup and hold are timed
  at the shift period at SS and FF, and its shift views and integration
  SDCs carry its arcs (``constraints/cie_grades/cie_shift.sdc``).

``make grades_src`` applies both RTL patches after release 3.3's and the
bench cases of ``eco/grades/bench.patch``; ``make gds_grades`` builds the
layout, and ``signoff/cie_grades_1250.toml`` and
``signoff/cie_grades_1125.toml`` sign it off. The hand-off is ``make
handoff_grades``. The repairs, their cases and the layout runs are in
``runs/repairs.rst``.

The chip team takes release 3.4 in place of release 3.3 at either grade.

What differs for the chip team, against release 3.3:

.. list-table::
   :header-rows: 1

   * - File or figure
     - Change
   * - Pairing
     - an image abandoned by the loader is skipped in the two cases that
       release 3.3 failed; release 3.5 gives the cases that release 3.4
       still fails
   * - Register reads
     - the four data bytes of a read are one value of the register, taken
       as the first data byte passes the node
   * - ``cie_shift.sdc``
     - ``scan_en`` is free, with 40% of the shift period outside at both
       clocks (``constraints/cie_grades/integration_1250/`` and
       ``integration_1125/``); the chip times its scan enable in shift mode
   * - Shift views
     - setup and hold arcs at ``scan_en`` to ``clk`` and ``ring_clk``, and
       an arc from ``scan_en`` to each ``scan_out`` through its gate
   * - Speed
     - the same layout meets ``clk`` at 800 ps (setup +23.1 ps at SS) and
       at 888.88 ps (+112.0 ps), with hold +31.8 ps at SS and +13.3 ps at
       FF (release 3.3: +38.5, +127.3, +36.2 and +12.7 ps); the worst
       setup path runs from ``res_ready`` into the result queue
   * - Power
     - 52.24 mW at TT on the workload at 1,250 MHz (goal 53.6 mW) and
       48.73 mW at 1,125 MHz (goal 50 mW), 0.81 and 0.73 mW above release
       3.3, most of it in the clock tree buffers; idle 22.85 and 22.28 mW
       per copy with the SRAMs' fixed figures; estimates
   * - IR drop
     - 0.56% and 0.53% at 1,250 MHz and 0.51% and 0.48% at 1,125 MHz
       (VDD, VSS), within release 3.2's 0.83% and 0.98%, so the chip's
       share stays as it was at either grade; estimates
   * - ``cie.gds``, ``cie.spef``, ``cie.v``
     - a new placement and routing: 47,403 placed cells of the design and 597 spare
       cells in 54 groups (release 3.3: 47,035 and 619 in 56), 2,656 hold
       buffers (2,454), 11.7% SLVT (11.4%); global routing ends with two
       gcell edges one track over, tracks free, and detailed routing is
       clean
   * - Scan chains
     - 538 flops in each of chains 0 to 14 and 214 in chain 15 (release
       3.3: 534 or 535, and 190); the design has 8,284 flops (8,214), 24 of
       them the ring node's read hold
   * - Metal-only fixes
     - 8,283 of 8,284 register outputs and 41,915 of 42,040 constrained
       nets keep at least 30 ps of setup slack at SS at 800 ps; 118 of
       the 125 nets without it lie in the result output behind
       ``res_ready`` (+13.9 ps there), so a metal-only fix that taps them
       is a 1,125 MHz fix unless its own run passes at 800 ps

What does not differ: the LEF (release 3.0's, byte for byte), the pin
order file, the ports, clocks, mode names, port budgets and cycle counts,
and the released bench files.

Release 3.4's recorded sign-off runs give SIGNOFF PASS at both grades,
with every project check passing on its layout (``runs/repairs.rst``), and
its release runs (``runs/release_8.rst``), beside the lock and with the
bench's last case, pass with all 20 planted faults caught at 1,250 MHz and
all 4 at 1,125 MHz and every control mutant caught, so release 3.4 is
signed off at both grades.

Releases 1.0 to 3.3 carry all three faults, and their layouts, views and
records stay as they were:

- In the coordinate input, an abandoned image's verdict lasts until the
  loader starts the next image of its number. The image four after an
  abandoned one is skipped if its first coordinate beat comes before the
  loader starts it, and its half then stays loaded, so the loader stops
  until a core reset. Coordinates of an abandoned image that come after
  the loader has started the next image of their number are sampled with
  that image's pixels. A loaded image whose coordinates come after the
  loader has started the next image of its number never becomes ready.
- A STATUS or LAST_OFFSET read can return bytes of two snapshots.
- No mode times a path from ``scan_en``: functional mode holds it at 0 and
  shift mode at 1, and their views and integration SDCs hold it too.

Open items of release 3.4:

- A whole ``make signoff`` with release 3.4 in its chains was not run.
- The clock tree buffers draw 0.65 mW more than release 3.3's at 1,250
  MHz with 23 more buffers; the cause was not found.
- Its coordinate input carries the five pairing faults that release 3.5
  repairs.
- Release 3.4's shift files were checked in OpenSTA with the SEQ copies
  only (integration notes).
- The SRAM gates keep release 3.2's sizes and latency target; bank 0's
  clock pin sits at +6.1 ps of its 10 ps window at SS. Counting the clock
  gates' own clock pins, the tree's skew is 152.6 ps at SS; over registers
  and macros it is 20.0 ps.

Release 3.3
-----------

Release 3.3 is built from commit ``8a7f6e3``; the tree now builds release
3.4 with the same targets. Release 3.3 is release 3.2's block closed with
``clk`` at 800 ps, so that one layout, one LEF and one GDS serve both speed
grades and the chip team bins parts at test. Its RTL is release 3.2's (``make grades_src`` applies
the same patches, and no further one), synthesized against 800 ps by
``make grades_synth``; the outline, pin file, macro row, spare plan, SRAM
clock gates and flow settings are release 3.2's, with the M5 straps at
half the pitch and a 20 ps setup margin in repair after the tree
(``flow/config_grades.mk``). It is built by ``make gds_grades`` and signed
off twice on the same files: ``signoff/cie_grades_1250.toml`` with ``clk``
at 800 ps and a power goal of 53.6 mW, and ``signoff/cie_grades_1125.toml``
with ``clk`` at 888.88 ps and 50 mW, each including its locked limits. The
hand-off is ``make handoff_grades``, one folder for each grade. The trial,
layout runs and recorded sign-off runs are in ``runs/grades.rst``, the
hand-off and release runs in ``runs/release_7.rst``.

The chip team takes release 3.3 for the 1,250 MHz grade and for the 1,125
MHz grade in the compact footprint. Release 2.0 stays the 1,250 MHz part
in the larger outline, and release 3.2 stays signed off as it is.

What differs for the chip team, against release 3.2:

.. list-table::
   :header-rows: 1

   * - File or figure
     - Change
   * - Speed
     - the same layout meets ``clk`` at 800 ps (setup +38.5 ps at SS) and
       at 888.88 ps (+127.3 ps); a part is binned at test. Setup and hold
       of paths to and from the SRAMs are estimates, here and in the
       releases below, because the SRAMs have typical-only views.
   * - ``cie_func.sdc``
     - one for each grade (``constraints/cie_grades/integration_1250/``
       and ``integration_1125/``), differing in the period and the bounds
       that equal it; ``cie_shift.sdc`` is the same for both
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``, shift views
     - one set for both grades, every port arc from the new layout
       (``views/cie_grades/``); the arcs do not depend on the period
   * - Power
     - 51.43 mW at TT on the workload at 1,250 MHz (goal 53.6 mW) and
       48.00 mW at 1,125 MHz (goal 50 mW), against release 3.2's 47.69
       mW; idle and four-copy figures for both grades are in the
       integration notes; estimates
   * - IR drop
     - 0.66% and 0.64% at 1,250 MHz and 0.60% and 0.58% at 1,125 MHz
       (VDD, VSS), within release 3.2's 0.83% and 0.98%, so the chip's
       share stays as it was for release 3.2 at either grade
   * - ``cie.gds``, ``cie.spef``
     - a new placement and routing in the same outline, macro row and
       pins, with M5 straps at 2.7 um instead of 5.4 um
   * - ``cie.v``, ``cie_physical.v``
     - 47,035 placed cells of the design and 619 spare cells (release
       3.2: 46,073 and 619), 2,454 hold buffers (2,817), 11.4% SLVT (6.7%)
   * - Metal-only fixes
     - every register output and constrained net has at least 30 ps of
       setup slack at SS at 800 ps (the worst is +34.5 ps), so the taps
       of the metal-only ECO flow are open in every unit; a tap whose
       branch costs more than its net's slack, as the dry run's 20 um
       branch (36 ps) would on the worst nets, makes the fix a 1,125 MHz
       fix unless its own run passes at 800 ps

What does not differ: the function, the bench, the RTL, the LEF (outline,
pins, positions, byte for byte release 3.0's), the pin order file, the
ports, clocks, modes, port budgets and cycle counts. A chip takes release
3.3 in place of releases 3.0 to 3.2 without moving anything, at either
grade.

Release 3.3's recorded sign-off runs give SIGNOFF PASS at both grades,
with every project check passing on its layout, and its release runs
(``runs/release_7.rst``), beside the lock, pass with all 17 planted faults
caught at 1,250 MHz and all 4 at 1,125 MHz, so release 3.3 is signed off
at both grades.

Open items of release 3.3: a whole ``make signoff`` with release 3.3 in
its chains was not run; the SRAM gates' sizes and latency target are
release 3.2's, and bank 3's clock pin sits at +8.9 ps of its 10 ps window
at SS; counting the clock gates' own clock pins, the tree's skew is 149.4
ps at SS (release 3.2: 148.6 ps), because each SRAM gate's clock pin lies
about 85 ps before the registers, by the gate's own delay into its
macro's pin; over registers and macros it is 19.3 ps.

Release 3.2
-----------

Release 3.2 is release 3.1 with its power recovered: a clock gate in front
of each SRAM, so that a macro's clock pin is charged only in the cycles
in which the macro is accessed, and scan chains that take their registers
clock leaf by clock leaf, which removes most of the hold buffers on scan
links. Its RTL is release 1.1's patched copy with
``eco/sram_clock_gating/rtl.patch`` applied after it (``make power_src``,
specification "SRAM clock gating"), synthesized at 888.88 ps by ``make
power_synth``; the outline, pin file, macro row, power grid, flow settings
and spare plan are release 3.1's, with two spare flops on ``ring_clk`` at
the ring node instead of one. It is built by ``make gds_power`` with
``flow/config_power.mk`` and signed off with ``signoff/cie_power.toml``,
which includes the locked ``signoff/cie_power.limits.toml`` (release
3.1's limits and a goal of 50 mW at TT on the workload). The hand-off is
``make handoff_power``. The measurements, layout runs and closing run are
in ``runs/power.rst``, the hand-off and release run in
``runs/release_6.rst``.

What differs for the chip team, against release 3.1:

.. list-table::
   :header-rows: 1

   * - File or figure
     - Change
   * - Power
     - 47.69 mW at TT on the workload (release 3.1: 59.35 mW), 11.66 mW
       less per copy and 46.6 mW less for four; idle with the clocks
       running, 21.63 mW (45.77 mW); estimates, from the SRAMs' typical
       views. The integration notes give both per copy and for four.
   * - Clock gating at the macros
     - each SRAM's clock pin is behind a gate (ICGx4, or ICGx5 at bank 0,
       bank 1 and the upper transpose and template buffers) that is
       closed in scan shift: shift neither clocks nor writes the SRAMs,
       and in the shift views no SRAM pin is timed
   * - ``cie.gds``, ``cie.spef``
     - a new placement and routing in the same outline, macro row, grid
       and pins, with the SRAM gates beside their macros' clock pins
   * - ``cie.v``, ``cie_physical.v``
     - 46,073 placed cells of the design and 619 spare cells (release
       3.1: 50,598 and 605), 2,817 hold buffers (6,481), 6.7% SLVT; chains
       of 534 or 535 flops on ``clk`` and 190 on ``ring_clk``, in a new
       order
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``, shift views
     - every port arc from the new layout (``views/cie_power/``)
   * - ``cie_func.sdc``, ``cie_shift.sdc``
     - clock arrivals of the new layout
       (``constraints/cie_power/integration/``)
   * - IR drop
     - 0.83% on VDD and 0.98% on VSS (0.74% and 1.11%); the worst point is
       bank 0's gate at the top of its pin channel

What does not differ: the function, the bench, the LEF (outline and pins,
positions included, byte for byte release 3.0's), the pin order file, the
port list, the clocks and modes, the timing budgets at the ports, the
ring framing, the reset rules and the cycle counts. A chip takes release
3.2 in place of release 3.0 or 3.1 without moving anything.

Release 3.2's sign-off run gives SIGNOFF PASS with every project check
passing on its layout, and its release run (``runs/release_6.rst``),
beside the lock, passes with all 17 planted faults caught, so release 3.2
is signed off.

Open items of release 3.2: the SRAM gates' sizes and latency target were
set from this layout's measured clock pins; the configuration registers
(0.13 mW) and the SRAMs' idle data pins (at most 0.36 mW) keep their
power; a whole ``make signoff`` with release 3.2 in its chains was not run.

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells in its base layers, so that a
fix found after the base masks are made costs metal masks only. The RTL
(release 1.1's patched copy, synthesized at 888.88 ps by ``make
eco_synth``), outline, pin file, macro row, power grid and flow settings
are release 3.0's. It is built by ``make gds_spare`` with
``flow/config_spare.mk`` and signed off with ``signoff/cie_spare.toml``,
which includes the locked ``signoff/cie_spare.limits.toml`` (release 3.0's
limits). The hand-off is ``make handoff_spare``. The spare placement, the
FFT placement try and the closing run are in ``runs/spare.rst``, the
metal-only ECO dry run in ``runs/metal_eco.rst``.

The spares are 55 groups of ten LVT cells and a tie cell (605 cells, 67.4
um2), placed by ``flow/spares.tcl`` on a grid over the rows with groups at
the ring node, the status logic and the port registers (specification,
"Spare cells"). The 55 spare flops are the design's scan flop, on a clock
tree and in their strip's chain with D tied.

What differs for the chip team, against release 3.0:

.. list-table::
   :header-rows: 1

   * - File or figure
     - Change
   * - ``cie.gds``, ``cie.spef``
     - a new placement and routing with the 55 spare groups fixed in the
       rows; the same outline, macro row, grid and pins
   * - ``cie.v``, ``cie_physical.v``
     - 50,598 placed cells of the design and 605 spare cells (release 3.0:
       50,066 and none), 4.9% SLVT; the spare flops lengthen the chains to
       534 or 535 flops on ``clk`` and 189 on ``ring_clk``
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``, shift views
     - every port arc from the new layout (``views/cie_spare/``)
   * - ``cie_func.sdc``, ``cie_shift.sdc``
     - clock arrivals of the new layout
       (``constraints/cie_spare/integration/``)
   * - Power and IR drop
     - 59.35 mW at TT on the workload (release 3.0: 59.3 mW), of which the
       spare flops' clock pins take 0.08 mW; 0.74% on VDD and 1.11% on VSS
       (0.77% and 1.07%); estimates, from the SRAMs' typical views

What does not differ: the function, the LEF (outline and pins, positions
included, byte for byte release 3.0's), the pin order file, the port list,
the clocks and modes, the timing budgets at the ports, the ring framing,
the reset rules and the cycle counts. A chip takes release 3.1 in place of
release 3.0 without moving anything. The integration notes ("Spare cells
and metal-only fixes") say how a metal-only fix is ordered.

Sign-off 9 (``runs/signoff_9.rst``) gives SIGNOFF PASS for
``signoff/cie_spare.toml`` and for the dry run's ``signoff/cie_metal_eco.toml``
with every project check passing on release 3.1's layout, and the release
run of ``runs/release_5.rst``, beside the lock, passes with all 15 planted
faults caught and the lock check applied, so release 3.1 is signed off.

Open items of release 3.1: those of release 3.0, and global routing ends
with one gcell edge 2 tracks over the cut capacity on M4, at the inner
corner of the east pin escape band, with tracks free and detailed routing
clean (``runs/spare.rst``). The metal-only ECO dry run signs off on this
layout; it is not a release.

Release 3.0
-----------

Release 3.0 is release 1.1's block in a compact footprint: the same RTL
(the patched copy that ``make eco_src`` makes, synthesized at 888.88 ps by
``make eco_synth``), clocks, modes, ports, pin names, pin layers and pin
order along each edge, in an L whose bounding box is 80% of release
1.1's. It is built by ``make gds_compact`` with ``flow/config_compact.mk``
and signed off with ``signoff/cie_compact.toml``, which includes the
locked ``signoff/cie_compact.limits.toml`` (``cie.limits.toml`` with a
bounding box of 22,950 to 23,050 um2). The hand-off is ``make
handoff_compact``. The trial, the floorplan runs and the closing layout
are in ``runs/compact.rst``, the sign-off in ``runs/signoff_8.rst`` and the
release run in ``runs/release_4.rst``.

The outline stands in the flow as fixed figures, and the floorplan check
holds them as its own:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die polygon (um)
     - (0, 0) (0, 119.880) (134.244, 119.880) (134.244, 78.030) (191.808, 78.030) (191.808, 0)
   * - Bounding box
     - 191.808 x 119.880 um (444 rows), width to height 1.60, 22,994 um2
   * - Notch
     - 57.564 x 41.850 um (1,066 sites by 155 rows; 30.0% of the width, 34.9% of the height)
   * - Core
     - the die less 1.08 um on every side; 19,916 um2 over the L
   * - Utilization
     - 66.2% at synthesis (cells and macros over the L), 73.8% routed with taps; ceiling 78%

What differs for the chip team, against release 1.1:

.. list-table::
   :header-rows: 1

   * - File or figure
     - Change
   * - ``cie.lef``
     - the new outline and pin positions; the same pin names, directions,
       layers, edges and order along each edge (``make
       check_pins_compact``)
   * - Pin positions
     - ``flow/compact/pin_order.csv``: coordinate and ring pins from 1.596
       to 37.116 um on the west and east edges at equal offsets, image bus
       from 9.612 um, ``clk`` at 95.916 um, result stream from 146.220 to
       179.820 um
   * - Array pitch
     - 191.808 um (release 1.1: 214.488 um); a row of four takes 20% less
       area
   * - ``cie.gds``, ``cie.spef``
     - a new floorplan, placement and routing, with the same macro order
       and orientations against the notch wall, and M6 core straps at
       10.8 um instead of 5.4 um
   * - ``cie.v``, ``cie_physical.v``
     - a new layout of release 1.1's synthesized netlist: 50,066 placed
       cells (release 1.1: 49,146), 5.3% SLVT (4.8%); the same registers,
       clock gates, scan chains and function
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``, shift views
     - every port arc from the new layout (``views/cie_compact/``)
   * - ``cie_func.sdc``, ``cie_shift.sdc``
     - clock arrivals of the new layout
       (``constraints/cie_compact/integration/``)
   * - Power and IR drop
     - 59.3 mW at TT on the workload (release 1.1: 59.1 mW); 0.77% on VDD
       and 1.07% on VSS (0.86% and 0.61%), so the chip keeps 1.23% and
       0.93%; estimates, from the SRAMs' typical views

What does not differ: the function, the port list, pin names and their
order along each edge, the clocks and modes, the timing budgets at the
ports, the ring framing, the reset rules and the cycle counts of
throughput and latency. A row may not mix the compact footprint with the
larger one (integration notes, "Compact footprint").

Sign-off 8 (with its repeated release 3.0 step) gives SIGNOFF PASS for
``signoff/cie_compact.toml`` with every project check passing on the
layout, and the release run of ``runs/release_4.rst`` passes with all 13
planted faults caught, so release 3.0 is signed off.

Open items of release 3.0: those of release 1.1 that concern the RTL
(the reset spacing rule, the acknowledgement rule covered only by the
four-state run, the status snapshot check, the registration range) and
the OVERLAP layer of the LEF. Global routing ends with no edge over, and
the SRAM clock pins lie within the 10 ps window that its clock depth
report checks.

Release 2.0
-----------

Release 2.0 is the 1,250 MHz grade of release 1.1: the same RTL (the
patched copy that ``make eco_src`` makes), synthesized and laid out afresh
with ``clk`` at 800 ps, on the same outline, pin order, pin layers and pin
positions. It is built by ``make gds_1250`` and signed off with
``signoff/cie_1250.toml``, which includes the locked
``signoff/cie_1250.limits.toml`` (``cie.limits.toml`` with the 800 ps
period) and its own design description at 0.8 ns, so that the locked
bench, the gate simulation and the power workload run at the new clock.
The hand-off is ``make handoff_1250``. The trial and the closing run are in
``runs/speed_1250.rst``, the sign-off in ``runs/signoff_6.rst`` and the
release run in ``runs/release_3.rst``.

What differs for the chip team, against release 1.1:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``cie.v``, ``cie_physical.v``
     - a new netlist, synthesized against 800 ps and laid out afresh
       (49,651 placed cells, 13.7% SLVT, against 49,146 and 4.8%); the same
       registers, clock gates, scan chains and function
   * - ``cie.gds``, ``cie.spef``
     - a new placement and routing inside the same outline, with the same
       macro placement, power grid and pins
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``, shift views
     - ``clk``'s minimum period at SS 781.7 ps (release 1.1: 873.6) and
       ``ring_clk``'s 800.1 ps (809.8); every port arc from the new layout
   * - ``cie_func.sdc``
     - ``clk`` at 800 ps and the bounds equal to it (the reset pin and
       both crossings) at 800 ps; clock arrivals of the new layout
   * - ``cie_shift.sdc``
     - clock arrivals of the new layout only
   * - Power
     - 64.0 mW at TT on the workload with ``clk`` at 1,250 MHz, of which
       44.3 mW in the SRAMs and 1.13 mW leakage (release 1.1: 59.1 mW at
       1,125 MHz, 1.09 mW leakage); estimates, from the SRAMs' typical
       views

What does not differ: the LEF (``make check_footprint_1250`` compares its
outline and every pin shape, and in sign-off 6 the file came out byte for
byte release 1.1's), the pin order
(``flow/pin_order.csv``, checked on the grade's DEF and at hand-off), the
port list and function, the throughput and latency in cycles, the ring
clock, the shift mode and the reset rules of release 1.1.

Sign-off 6 gives SIGNOFF PASS for ``signoff/cie_1250.toml`` with every
project check passing on the grade's layout, and the release run of
``runs/release_3.rst`` passes with all 13 planted faults caught, so
release 2.0 is signed off.

Open items of release 2.0: those of release 1.1, except that global
routing ends with 8 gcell edges over the cut capacity (11 tracks, all with
free tracks) instead of one, and detailed routing is clean. The SRAMs are
clocked 31 to 37 ps ahead of the registers, within the skew limit; the
tree builder hung their own buffers one tree level higher than in release
1.0, and the layout was left so (``runs/speed_1250.rst``, "Read after
sign-off 6").

Checked after sign-off 6: a row with a copy of each grade side by side
passes model check B's margins in either order and both modes at release
1.1's period (worst hold 80.8 ps at FF), so such a row runs at 1,125 MHz
at most; the release run repeated with that check's fault passes with 14
of 14 faults caught (``runs/release_3.rst``). Release 2.0's four-state
reset check now runs a copy of the reset bench with the core clock at 800
ps. Sign-off 7 (``runs/signoff_7.rst``), a whole ``make signoff`` from a
clean checkout with these checks, reproduced sign-off 6's figures and
passed every project check.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with a functional ECO of the reset
handshake between the ring node and the core (``runs/eco_1.rst``). It is
built by ``make signoff``, which builds release 1.0 first and the ECO on
its routed database, and signed off with ``signoff/cie_eco.toml``: the same
locked limits, a ``[frozen]`` table that starts from release 1.0's layout,
and the ECO's own targets. The hand-off is ``make handoff_eco``. Sign-off 5 gives SIGNOFF PASS for both configurations with every project
check passing, and the release run of ``signoff/cie_eco.toml`` passes with
all 15 planted faults caught, so release 1.1 is signed off. The records are
``runs/signoff_5.rst`` and ``runs/release_2.rst``.

What changed for the chip team:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``cie.v``, ``cie_physical.v``
     - 35 gates added and 28 removed around the two in-reset flags and the
       clear and idle terms of both handshake ends; no register added or
       removed, scan chains unchanged
   * - ``cie.gds``, ``cie.spef``
     - the same cells in the same places, except the 35 new cells in free
       sites; 105 nets routed again
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``, shift views
     - ``ring_clk``'s minimum period 810 ps at SS (was 757), from the
       longer handshake logic; its pin capacitance up by 0.035 fF; setup
       and hold of seven ``coord_w_data`` bits moved by up to 2.6 ps, where
       neighbouring nets were routed again; every other entry within 1% or
       0.5 ps
   * - ``cie_func.sdc``, ``cie_shift.sdc``
     - ``ring_clk`` arrival 67.133 / 79.344 ps (was 66.965 / 79.225),
       ``clk`` 198.118 / 232.467 ps (was 198.115 / 232.464)
   * - Integration notes
     - no spacing is needed between resets; each reset still lasts at
       least 100 ns, the power-up resets overlap by at least 4 ring cycles
       and the core clock is at least as fast as ``ring_clk``

What did not change: the LEF (``make check_eco_abstract`` and ``make
handoff_eco`` compare it byte for byte with release 1.0's), the pin order
(read from both DEFs and compared), the outline, the port list, the
placement of every other cell and the clock tree's buffers.

Open items of release 1.1 are those of release 1.0 below, less the first.

Release 1.0
-----------

Release 1.0 is the layout of sign-off 4: ``make signoff`` from a clean
checkout of commit ``2749c2f`` with an empty build folder, then ``make
handoff HANDOFF_RUN='sign-off 4'``, then ``signoff run signoff/cie.toml
--release`` at commit ``cca0d7b``, which changes only the fault entries of
the sign-off configuration. The records are ``runs/signoff_4.rst`` and
``runs/release_1.rst``. The release run gives SIGNOFF PASS with all 11
planted faults caught, but the release is not signed off: the project's
own run ``reset_repeat`` fails (below).

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` collects these files in ``build/handoff`` with a manifest
of their sizes and SHA-256 sums, the commit and the run. The integration
notes describe each one.

.. list-table::
   :header-rows: 1

   * - File
     - Checked by
     - Result in sign-off 4
   * - ``cie.gds``
     - sign-off ``drc``, ``lvs``, ``routing``; the manifest compares it with
       the GDS that sign-off read
     - pass
   * - ``cie.lef``
     - ``make check_abstract`` (read back with and without OVERLAP);
       sign-off ``rebuilt`` against ``views/cie.lef``
     - pass
   * - ``cie_ss.lib``, ``cie_tt.lib``, ``cie_ff.lib``
     - model check A against the extracted layout; model check B (abutted
       pair) at SS and FF; sign-off ``rebuilt`` against ``views/``
     - pass: 0 of 618 arcs off at each corner; pair hold +99.7 ps at FF
   * - ``cie_shift_ss.lib``, ``cie_shift_ff.lib``
     - model check B in shift mode, with the scan chains in series
     - pass: scan link hold +82.0 ps at FF
   * - ``cie.v``, ``cie_physical.v``
     - sign-off ``equiv`` and ``rtl`` (routed netlist against the RTL);
       ``make handoff`` compares the logic cells of the two
     - pass
   * - ``cie.spef``
     - sign-off ``parasitics`` (its own extraction) and the project checks
       that read it
     - pass
   * - ``cie_func.sdc``, ``cie_shift.sdc``
     - ``make check_integration_sdc``: every name matched, no
       unconstrained endpoint, port slacks equal to the block SDC's
     - pass
   * - ``pin_order.csv``
     - ``make check_pin_order`` on the routed DEF
     - pass
   * - ``signoff_report.json``, ``signoff.csv``, ``signoff.txt``
     - the manifest compares the record's figures with the report
     - SIGNOFF PASS

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``make bench_skew``, run ``reset_repeat``
     - 6 of 8 skew seeds fail; gaps of 1 to 3 ring cycles between two ring
       resets, never 4 or more
     - The ring node clears its configuration handshake once it sees the
       core's acknowledgement, and an acknowledgement of the previous reset
       is still high for up to 3 ring cycles after it ends. The integration
       notes ask for 4 ring cycles between resets.
   * - Global-route overflow
     - 1 gcell edge, 1 track over the cut capacity, tracks free; detailed
       routing clean
     - The gcell at (54.2, 40) um, where the west bank meets the lower
       transpose buffer, keeps 7 tracks under the macros' halos. Three
       changes to the cut were tried (``runs/closure_1.rst``).
   * - Registration range
     - within half a pixel up to 1 1/4 to 2 1/4 pixels of shift by
       contrast; none at 100 counts or less over the background
     - The 16x16 patch and the 16-bit forward transform; exact arithmetic
       reaches 1 1/4 pixels at every contrast (``runs/registration_range.rst``)
   * - OVERLAP layer
     - the L outline is seen only with OVERLAP in the technology LEF
     - The platform's technology LEF comments the layer out.
   * - Power and IR drop
     - 59.1 mW, 0.86% VDD, estimates
     - The SRAMs have typical-only views.

Cell counts
-----------

Cell counts are given three ways. The synthesis report (``cells.rpt``)
counts the eight macros: 40,468 for release 1.0's RTL, 41,212 for release
1.1's at 888.88 ps (also release 3.0's netlist) and 41,527 for release
2.0's synthesis at 800 ps. Sign-off's ``synth_cells`` leaves the macros out
(40,460, 41,204 and 41,519), and its ``size`` note counts logic cells
without buffers and ties. The placed counts include the tree and repair
buffers but not taps, fillers and decaps. Release 3.1's spare cells are
counted apart: 50,598 placed cells of the design and 605 spare cells.

``LANES`` is 4. Synthesized cell counts were 38,105 at three lanes, 40,381
at four, 43,671 at five and 45,803 at six. Only three and four lanes can
meet their throughput targets (specification, "Image schedule and
throughput"), and four comes nearest to 50,000. The placed count stays
near the estimate; it is reported, not padded.

RTL changes after the freeze
----------------------------

The RTL was frozen at commit ``3794810``, with release 1.0's outline
(bounding box 214.488 x 134.190 um, notch 64.368 x 46.980 um, core 25,010
um2 over the L). Later RTL changes need a reason from a report, a review
or a failing test:

- ``cie_registration``: the template product keeps rhe(q, 5) instead of
  rhe(q, 2), with the same saturation (commit ``94e44b3``). The run record
  "Registration range of the model" found 114 and 132 of the 256 product
  bins saturated for workload and bright images, which then registered
  within half a pixel only up to 1/2 pixel of shift; with the new window,
  2 1/4 pixels.
- Release 1.1 changes ``cie_ring_node`` and ``cie_core_config`` only
  through the patch ``eco/reset_handshake/rtl.patch``, applied to a copy in
  the build folder, so that ``rtl/`` still builds release 1.0. The reason
  is case L5 of the review table and the model's counterexamples in
  ``protocol/README.rst``.
- Releases 2.0 and 3.0 change no RTL: they are release 1.1's patched copy,
  synthesized against 800 ps and 888.88 ps.
