Verification
============

Top-level testbench
-------------------

The testbench ``cie_tb`` (``tb/cie_tb.sv`` with the package
``tb/cie_tb_pkg.sv``) drives one ``cie`` as ``dut`` through its ports only.
It plays the image source, the west and east neighbours of the coordinate
chain, the result sink, and the ring controller with the three other nodes
of a chain of four. This copy is the second node. One run executes one test,
chosen by ``+test=NAME``, and ends with ``BENCH PASS`` as its last line, or
with ``BENCH FAIL`` lines that give the cycle, what was seen and what was
expected. Every run has a watchdog.

The bench uses a timescale of 1ns/1ps. ``clk`` runs at the period given by
``+period_ns`` (0.88888 ns in functional mode) and ``ring_clk`` at 10 ns,
starting 3.217 ns late so that its edges drift against ``clk``. Both resets
are held from time 0 for 200 ns, except in the ``resets`` runs. ``+seed=N``
seeds the bench's own generators, one for each stream, so a run does not
depend on the order in which a simulator wakes its processes. The bench
sets every variable it reads, so it runs the same from random or unknown
start values, in Verilator and in the team's four-state simulator
(``tb/cie_tb.f`` is the file list). That list also holds simulation models
of the two SRAM macros and of the clock gate cell, whose writes replace the
word where the kit's SRAM models OR it in. These models are not part of the
bench files that sign-off reads, since sign-off brings its own.

Expected values
~~~~~~~~~~~~~~~

Images, templates, coordinates, offsets and intensities come from the
reference model's vector files in ``tests/cases``. When a scene is read,
the bench rebuilds every image bus control word and every coordinate beat
in its own format, and recomputes every intensity with its own bilinear
sampler and the model's applied offset, and it fails if any of these differ
from the files. The same sampler then gives the expected intensity of any
coordinate that a test sends, with the offset that the image takes from
the model (registration on) or from OFFSET_OVERRIDE (registration off).

The scoreboards follow the interface description:

- Pass-through. Every beat taken at the west must leave at the east
  unchanged and in order, with no loss and no duplicate.
- Pairing. The bench follows the copy's view of the stream. Images are
  paired by number, a number change without an end mark closes the old
  image, a sequence gap is noted, an abandoned image is skipped, and after
  a core reset the beats are skipped until the number of the first whole
  image that the loader takes.
- Results. Intensities must come in coordinate order with their values.
  ``res_keep`` must fill from intensity 0, images never share a beat, an
  empty beat must carry ``res_last``, and ``res_last`` must come on the
  beat of the image's last intensity when the end mark came with a
  coordinate, or on a later empty beat otherwise.
- Resets. Edges are counted from the first ``clk`` (or ``ring_clk``) edge
  that samples the pin low. The spec's synchronizer lets a port transfer at
  edges 1 to 4. From edge 5 until the sixth edge that samples the pin high
  again, no valid output may be high and no offered beat may be taken.
  Whatever was in flight at edge 5 is dropped from the scoreboards.
- Ring. Each frame must leave exactly two ``ring_clk`` cycles after it
  enters (three edges after the bench drives its first byte), with the hop
  count less one, the done flag set for this node, read data from a model
  of the registers, and writes applied only for whole six-byte frames.
  Around a ring reset, a frame may be dropped or cut, but it must never be
  forwarded in part from its middle.
- STATUS and LAST_OFFSET. These are read at quiet points, 1.2 us after the
  traffic stops, and compared bit by bit. Bits that the specification
  leaves open are not compared (see below).

Two readings of the interface description are built into the bench:

- The west skid buffer may take up to two beats of an image before its last
  pixel beat, because the copy sees the image number only once a beat is in
  the buffer. More than two is a failure.
- Latency is measured from the coordinate's transfer at the west to the
  transfer of the result beat holding its intensity. In the latency run,
  coordinates are sent only once LAST_OFFSET shows the image's offset, so
  that no coordinate waits for its image.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Plusargs
     - Covers
     - Review cases
   * - ``+test=workload``
     - The model's four workload images twice over (eight images, 2,048
       uniform clusters each), back to back, with every stream at full
       rate, results always ready and ``coord_e_ready`` high. Every
       intensity and every east beat is checked, then STATUS and
       LAST_OFFSET. It prints the figures ``image_cycles``, ``lanes``,
       ``steady_from_ns`` and ``steady_to_ns``.
     - R2
   * - ``+test=latency``
     - The conflict-free scene with no image loading. A lone coordinate
       goes first, then 20 beats after gaps of 1 to 20 cycles, then 106
       beats at full rate. Every latency must be at most 16 cycles, and
       ``latency_cycles`` is printed. Beats at least 4 cycles apart must
       each leave as a result beat of their own. At full rate every result
       beat must hold four intensities, and a beat must be taken at the
       west and at the east in every cycle.
     - R2, R6
   * - ``+test=arbitration``
     - A lone coordinate, then 16 bursts of 12 to 16 coordinates at full
       rate, each into an empty window, with the offset held at zero by
       OFFSET_OVERRIDE. The bank sets collide, so two to four lanes ask for
       one bank in a cycle with entries of different ages. In the first
       burst, four coordinates that read every bank fill lanes 0 to 2, and
       lane 3 first asks 8 cycles after the burst's first beat is taken,
       then loses bank 0 to four older entries before it wins. Every west
       transfer and every result beat, with its count of intensities and
       ``res_last``, must come in the cycle that the cycle model of the
       sampling gives. Result beats are counted from the lone coordinate's
       beat, so the fixed latency drops out, and with it the one cycle by
       which the model's results come later than the RTL's.
       ``model/gen_arbitration.py`` holds the bank sets and writes
       ``tests/cases/arbitration_*.hex``. The bench sees only the ports, so
       a wrong grant is caught only where it moves a result beat.
     - R2
   * - ``+test=backpressure``, ``+test=backpressure +seed=2``
     - Two images with ``coord_e_ready`` toggling every cycle. Then two
       images with random stalls on every stream: ``img_valid`` and
       ``coord_w_valid`` gaps (30%), ``res_ready`` low (50%) and
       ``coord_e_ready`` low (40%). Then a conflict-free stream, where a
       beat must leave east in every cycle with ``coord_e_ready`` high,
       first with the ready toggling and then with it always high.
     - R1
   * - ``+test=resets +seed=1`` to ``+seed=3``
     - Traffic from the first cycle before any reset, then both resets.
       Core resets alone in mid-traffic (100 ns and longer), ring resets
       alone, and both together. A core reset with an override set, and a
       ring reset that brings the reset values back. Core resets swept over
       90 ``clk`` cycles after a configuration write, a third of the
       offsets in each seed, and ring resets over 9 ring cycles after it.
       The next image must use the configuration that the ring node holds.
       A core reset released while the ring is still in reset, with no
       image beat taken until the configuration arrives. STATUS and
       LAST_OFFSET read 0 during a core reset. Ring resets at each byte of
       a write, frames from the first ring cycle after a ring reset, and
       ring resets released in mid-frame. An idle core reset, after which
       STATUS must be exact. Streams keep valid high through every reset,
       so each port is offered a transfer in the first cycle it can take
       one.
     - R4, R5, R7
   * - ``+test=edges``
     - One image at a time, each followed by STATUS and LAST_OFFSET. This
       covers 0, 1 and 37 clusters, the edge coordinates under positive and
       negative offsets, the dim and bright registration scenes, the clamp
       scene, a flat surface, peak ties and one image of 2,048 clusters.
       OFFSET_OVERRIDE is set to +255 and -256, to -255 and +255, and to
       zero. The measured offsets of the dim and bright images are also
       checked against the true shift, within 16/32 pixel.
     - R3
   * - ``+test=ring``
     - Reads of every register and of unused addresses, writes with unused
       bits set, and writes to read-only and unused addresses. Frames for
       the other three nodes, with hop counts 1, 2 and 127 or the done flag
       set, must pass and not execute here. Frames of 1 to 5, 7 and 8 bytes
       must pass and not execute. Frames go back to back, and random frames
       run during four images with a configuration change between them.
     - R4
   * - ``+test=pairing``
     - An image number change without an end mark (truncated). Sequence
       gaps in mid-image and on the first beat (incomplete). Bus errors
       from a wrong image number, a wrong kind, an image cut short by the
       next template, and a stray first flag, each image abandoned and its
       coordinates passed without results. An idle core reset, then a core
       reset while one image is sampled and the next is loaded. STATUS is
       checked after each step.
     - R5

R8 is a timing check of the abutted pair and not a bench case.

Figures
~~~~~~~

``image_cycles`` is the steady-state image period. It is the mean distance
in ``clk`` cycles between the ends of the result streams (the ``res_last``
transfers) of images 3 to 8 of the workload run, rounded up. ``lanes``
comes from ``+lanes=N``, 4 when absent, because the lane count cannot be
seen at the ports. ``latency_cycles`` is the worst latency of the latency
run. For power, the activity of the workload run between ``steady_from_ns``
and ``steady_to_ns`` is steady-state traffic. Every run also prints
``cycles``, its length in ``clk`` cycles.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each of these faults was put into a copy of the bench, and each was caught:

- The sampler rounded 511 instead of 512. The scene check failed at load.
- The pass-through compare was off by one bit. ``backpressure`` failed.
- The reset window was made one edge longer at either end. ``resets`` failed
  on a real transfer at that edge, so the window is tight on both sides.
- The ring output was expected one cycle early. ``ring`` failed.
- The latency limit was set to 12. ``latency`` failed on 13.
- The full-rate rule was applied to the beats with gaps, and the one-beat
  rule to the full-rate stream. ``latency`` failed both times.
- A wrong true shift made ``edges`` fail. A lost truncated bit made
  ``pairing`` fail its STATUS check. Pairing without the skip after reset
  made ``pairing`` fail.

The ring node's forwarding of frame tails after a ring reset (below) was
found by the bench itself.

The ``arbitration`` run was tried on two copies of the RTL. With bit 2 of
lane 3's ``current_age`` inverted in the compare against lane 0's next
entry, result beats came at the wrong cycle or with the wrong count from the
fourth burst on, until the run stopped at 25 failures. With ``lane_free[3]``
inverted, so that lane 3 never takes an entry, three beats of the first and
fifth bursts did. With its beat file missing, the run fails before it
starts.

Results
~~~~~~~

With the RTL as first integrated, all ten runs took under 7 seconds
together in Verilator, and every run passed except the three ``resets``
runs, in Verilator and in the four-state simulator alike. They failed only
on ring frames that straddle the release of a ring reset: the node
forwarded the tail of such a frame, where the interface description says
it must wait for ``ring_w_valid`` to be low for one cycle. The node took
the cycle in which its input flop is still held by the port reset as that
gap. With the node fixed to count only a low seen after the port reset,
all ten runs pass in the sign-off's bench check. The workload gave
``image_cycles`` 1,327 at four lanes, and the latency run 13 cycles. With
the twelve runs of today and the vectors of the product window rhe(q, 5),
sign-off 4 gives 1,323 and 13 (``runs/signoff_4.rst``).

Array testbench
---------------

The array testbench ``cie_array_tb`` (``tb/array/cie_array_tb.sv``, file
list ``tb/array/cie_array_tb.f``) places four copies as the chip does. Copies
are numbered 0 to 3 from the west end, and image slots from 0. Copy 0's
``coord_e_*`` and ``ring_e_*`` drive copy 1's ``coord_w_*`` and
``ring_w_*``, and so on to copy 3. The bench offers coordinates and ring
frames at copy 0's west, takes them at copy 3's east, and drives every
copy's image bus and result sink. All copies share ``clk`` and
``ring_clk``, and each has its own ``rst_n`` and ``ring_rst_n``. In image
slot i, copy c loads workload image (i + c) mod 4, so the four copies
register four different images and sample the same clusters. The bench
uses the package of the top-level testbench and follows it in its clocks,
its reset window and its reading of the vectors, so the sampler is checked
against the model's intensities when the scene is read.

Every copy has its own scoreboards, which follow the beats that the copy
really takes at its west, not the beats that the bench sent:

- Pass-through, pairing, results and STATUS as in the top-level testbench,
  for each copy. Every STATUS bit is compared, including the bits that the
  top-level runs leave open. The bus-error bit must be set when the first
  beat after a core reset is not a template beat with first set, truncated
  is also judged on skipped images, and incomplete only on sampled ones.
- After a core reset, a copy must give no beat at its east until its loader
  has taken a template beat with first set.
- Each beat has a serial number that follows it from link to link. At the
  east end the serials must rise, and every beat offered at the west must
  leave there or be among the beats lost in a copy's core reset.
- Each ring node is judged on its own input. A byte must leave two cycles
  after it enters, with the hop field and read data of the interface
  description, and a register is written only by a whole frame of six
  bytes. A node is armed once it has seen ``ring_w_valid`` low at the
  seventh edge that samples its pin high, or later, and may be armed by a
  low at the sixth. A frame that began before the node was armed must not
  leave it. Around a ring reset a frame may be cut or dropped, but never
  forwarded from its middle.

``make bench_array`` (``tb/array/array.mk``) runs each test with
``+seed=1`` to ``+seed=3``. A run fails on a ``BENCH FAIL`` line, a
non-zero exit, a time-out of 300 s or a last line other than
``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Plusargs
     - Covers
     - Review cases
   * - ``+test=normal``
     - Every register of every node after reset. The four workload images
       twice over at full rate, each slot with 2,048 clusters. Four slots
       of 512 random clusters with random stalls on every stream. A write
       to the scratch register of each node, then done frames, frames
       beyond the last copy and frames of the wrong length for every node.
       Registration off in copy 2 alone for two slots. STATUS and
       LAST_OFFSET of every copy after each step. It prints
       ``array_image_cycles``, the largest of the four copies' mean
       periods between the result ends of slots 2 and 7.
     - R2
   * - ``+test=core_reset``
     - The core of copy 1 is reset after 20 to 420 beats of slot 2 (of
       six), while it loads slot 3. It must skip to the first image whose
       template it takes after the reset. The copies east of it must flag
       the lost beats as incomplete and return the intensities of the beats
       that they received. Idle resets of copies 1 to 3 then clear their
       STATUS. Copy 1 is reset once more while its image bus is held, with
       two beats of the waiting image in its skid buffer. It must sample
       that image from its third beat.
     - S1, S3
   * - ``+test=ring_reset``
     - Images run on every copy throughout. The ring node of copy 1 is
       reset at each byte of a write for copy 3, and at the second byte of
       a CONTROL write for copy 2, which must keep registration on. Its
       reset is then released from 6 ring cycles before to 8 after three
       frames (writes for copies 1 and 3, a read of copy 3). Last come
       frames of the wrong length for every node.
     - S6

Results
~~~~~~~

All nine runs pass in the four-state simulator and in Verilator. The
whole target takes 13 s of wall time with four threads. At full rate the chain of four gives an image period of 1,342
cycles, against 1,327 for one copy in the workload run, both with the
vectors of the product window rhe(q, 2); with rhe(q, 5) they are 1,344 and
1,323. No limit is applied to this figure.

.. list-table:: ``+test=core_reset +seed=1``
   :header-rows: 1

   * - Case
     - Copy 1
     - Copies 2 and 3
     - Copy 0
   * - Reset in mid-image
     - 2 beats lost, 2 images skipped, sampling again from slot 4; STATUS
       skipped and bus error
     - 1,020 of 1,024 intensities of slot 2; STATUS incomplete
     - all 1,024 intensities; STATUS clear
   * - Reset with the skid buffer full
     - 2 beats lost, slot 6 sampled from its third beat; STATUS incomplete
     - slot 6 from its third beat; STATUS incomplete
     - STATUS clear

In the ring reset run, copy 1 cut 5 of the 7 writes for copy 3, which
took none of them. The CONTROL write reached copy 2 cut, and copy 2 kept
registration on. Across the release, 8 frames were live at the port of
copy 1 but had begun before it was armed, and none of them left it.
Another 5 frames could pass or not under the window above, and each left
whole or not at all.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each fault went into a copy of the bench or of the RTL in the build
folder. ``make bench_array`` failed every time:

- The image buses of copies 1 and 2 swapped. Every test failed on
  intensities.
- Copy 2's ``coord_w_data`` taken from link 1, and its ``ring_w_data``
  from link 1, each alone. Every test failed on copy 2's pass-through, or
  on its ring bytes.
- The incomplete bit never set. ``core_reset`` failed on the STATUS of
  copies 1 to 3.
- No skip after a core reset. ``core_reset`` stopped on stuck traffic, as
  in review case S1.
- The coordinate input not waiting for a whole image after a core reset.
  ``core_reset`` failed on the east beats of copy 1.
- The ring node armed by the low of its own port reset. ``ring_reset``
  failed on a forwarded frame tail.
- Writes executed whatever the frame length. ``normal`` and ``ring_reset``
  failed on reads of the scratch registers.
- A missing file list, a file that cannot be read, an unknown test and a
  bench without its ``BENCH PASS`` line. The target failed on each.

The array runs do not cover the following:

- Skew between copies. Every copy sees the same clock edges, so the
  abutted timing is left to the abutted-pair model check.
- Resets of the first and last copies under traffic, both resets of one
  copy together, and resets of two copies at once.
- Bus errors and abandoned images in the chain, and configuration changes
  in any copy but copy 2.
- Images other than the workload scene, and other lane counts.
- The image source's own recovery after a core reset. The bench goes on
  with the image it was sending, so the copy discards the rest of it.

Synchronizer skew
-----------------

In RTL simulation every ``cie_sync`` passes a change in exactly two
destination cycles, so the two synchronizers of a handshake always switch in
the same cycle. The order in which an in-reset flag and the toggles reach the
far side (review case S5) then never matters. For the reset runs we replace
``cie_sync`` with a model of the same name and ports,
``tb/models/cie_sync_skew.sv``, through the file list ``tb/cie_tb_skew.f``.

Model
~~~~~

- At each edge where the input differs from its value at the previous edge,
  the first flop keeps the old value with a probability of one half, as if it
  had resolved late. Each change of each instance therefore arrives after two
  or three destination cycles.
- The following edge always takes the new value, so no change is more than
  one cycle late and none overtakes a later one.
- ``+sync_skew_seed=N`` (1 when absent) is hashed with the instance path, so
  the eight instances draw their own sequences. Each prints its seed at time
  0, and its count of input changes and late ones at the end of the run.

We checked the model alone against 47,274 random input changes, several of
them within one cycle. Every output was one that a two-flop synchronizer can
give (the input at one of the last two edges, never older than a value
already shown), and slow changes took two and three cycles about equally
often. A variant that held a change for two extra cycles failed that check
13,308 times. That small bench was not kept.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusargs
     - Covers
   * - ``+test=reset_crossing``
     - Resets of the minimum length (113 ``clk`` cycles, 10 ring cycles),
       swept over every cycle of the transfers between the domains:

       - A ring reset starting 1 to 14 ring cycles after the first byte of an
         OVERRIDE write, once for each parity of the toggles. An image
         started seven ring cycles into the reset must run with the old or
         the new set, whole, and the next one with the reset values.
       - A core reset starting 0 to 119 ``clk`` cycles after the last byte of
         a write, with an image offered through the reset. The image must
         wait for the configuration and run with the new set.
       - A core reset 0 to 59 ``clk`` cycles after the release of another.
         STATUS and LAST_OFFSET are compared after it and after one image.
       - A ring reset 8 to 15 ring cycles after the release of another, with
         an image started during the second, which must keep the core's set.
         STATUS and LAST_OFFSET are compared after the image.
       - Both resets, the ring pin falling 0 to 63 ``clk`` cycles after the
         core pin, and the core pin 0 to 111 cycles after the ring pin, with
         an image offered through both. It must run with the reset values,
         and CONTROL and OVERRIDE must read them.

       The run has 420 images and 1.23 million ``clk`` cycles. It takes 2 s
       in the four-state simulator and 7 s in Verilator.
   * - ``+test=reset_repeat``
     - Two ring resets with the pin high for 1 to 8 ring cycles between
       them, four times over. An image started during the second reset must
       keep the core's set.

The sets are chosen so that neither the reset values nor a cleared set can
pass for the set that an image should use. They have registration off and
an override of 16 to 215 in magnitude on each axis (1/32 pixel), or they
are the reset values, with images whose measured offsets are not zero. The
bench's reset window checks of every port (section "Top-level testbench")
run throughout. ``reset_crossing`` prints the cycle at which each sweep
starts, and the range of delays from the rise of a core reset pin to the
first image beat taken (33 to 134 ``clk`` cycles with skew seed 1).

``make bench_skew`` (``tb/skew.mk``) runs ``resets`` with seeds 1 to 3,
``reset_crossing`` and ``reset_repeat``, each with skew seeds 1 to 8, in
the four-state simulator with four threads, and prints one line a run. A
run passes only if the simulator exits with 0, all eight instances print
the model's seed, no ``BENCH FAIL`` line appears, the bench's last line is
``BENCH PASS``, and the model delayed at least one change. Each of these
was seen to fail on a run made for it (no model, a broken RTL copy, a
time-out, a stand-in simulator without ``BENCH PASS`` and one that delayed
nothing). ``SKEW_RTL_DIR`` names another copy of the RTL. The 40 runs take
about 50 s.

Copy without flag-first ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/faults/no_flag_first.patch`` makes both ends clear their handshake
flops in the first cycle of their domain reset, at the edge where their flag
rises. ``make bench_skew_fault`` applies it to a copy of the RTL in the
build folder and passes only if some run fails on a bench check and none
ends in an error. With fixed latency the copy passes every run, because the
flag and the toggle reach the far side in the same cycle and the flag wins.
With the model, ``reset_crossing`` fails with every seed in its first sweep,
the ring resets over a write. With skew seed 2 its first probe (a ring reset
one cycle into the write) gives:

::

  BENCH FAIL cycle 4474 (3972.5 ns): image 0 intensity: seen 5265 (1491), expected 10300 or 11717 (coordinate taken at cycle 2956)

A monitor on the core showed it taking a configuration of zero (registration
off, override zero) at 2,570 ns, while the ring node was in reset and before
the ring's flag had crossed.

Results
~~~~~~~

Runs that fail are listed by skew seed.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Run
     - RTL, fixed latency
     - RTL, skew seeds 1 to 8
     - Copy, fixed latency
     - Copy, skew seeds 1 to 8
   * - ``resets +seed=1``
     - pass
     - pass
     - pass
     - fail with 3 and 7
   * - ``resets +seed=2``
     - pass
     - pass
     - pass
     - fail with 4 and 7
   * - ``resets +seed=3``
     - pass
     - pass
     - pass
     - fail with 1, 3, 5, 6 and 7
   * - ``reset_crossing``
     - pass
     - pass
     - pass
     - fail with all
   * - ``reset_repeat``
     - pass
     - fail with 1 to 5 and 8
     - pass
     - fail with all

On the design, 34 of the 40 runs of ``make bench_skew`` pass, so the target
fails. The design passes every sweep of ``reset_crossing`` with all eight
seeds, and fails ``reset_repeat``, which is a listed miss. After a ring reset, the
core's acknowledgement of the ring's flag (``ring_reset_seen``) falls only
about three ring cycles after the ring node leaves reset. A second ring
reset that starts within that time finds the acknowledgement of the first
one still set. The ring node then clears ``config_toggle`` and
``config_data`` at the edge where its new flag rises, which is the order
that the patch above forces. When the toggle's synchronizer is the faster
of the two, the core takes the cleared set, and an image that starts before
the resend runs with registration off and a zero override:

::

  BENCH FAIL cycle 7053 (6262.6 ns): image 1 intensity: seen 4699 (125b), expected 7894 (coordinate taken at cycle 5535)

Over 16 seeds, with 64 pairs of resets for each gap, the ring node cleared
on the old acknowledgement in every pair with the pin high for 1 or 2 ring
cycles, and in 30 pairs at 3. The core took the cleared set in 18 pairs at
2 and in 6 at 3. Gaps of 4 to 15 ring cycles never cleared early. This
matches the timing. The acknowledgement falls 7 or 8 ring edges after the
pin rises, and the next domain reset begins 4 edges after the pin falls
again. The specification bounds only how long a reset is held low. Either
it must also require each reset to stay high for a time before it is
asserted again (4 ring cycles at least, for example 100 ns), or the ring
node must accept only an acknowledgement that has fallen since it left
reset. The core has the same hazard after two close core resets (about 32
early clears in a ``reset_crossing`` run). There it clears only a status
snapshot and the configuration acknowledgement, which the resend after the
reset repairs, and no check saw an effect. The RTL is unchanged.

What the skew runs leave out:

- Only ``cie_sync`` has the model. The reset synchronizers keep their fixed
  latency, because the bench counts its reset window in edges from the pin.
  A late reset synchronizer acts like a pin that falls one cycle later,
  which the sweeps cover.
- The model samples at clock edges only. A pulse shorter than a ring cycle,
  which the core's flag gives when two core resets are a few ``clk`` cycles
  apart, reaches the ring node only if a ring edge falls inside it, where a
  real synchronizer may also catch or lose it at the edge.
- One late cycle is drawn at one half for each change, so a case that needs
  several draws to line up is found in some seeds only, as in
  ``reset_repeat``.
- The core's configuration is seen only through the intensities of an
  image. A wrong set that is replaced before the next image starts is not
  seen, which is why the probe images start inside the reset.
- ``reset_crossing`` and ``reset_repeat`` are not among the sign-off's
  runs, so coverage and mutants do not count them.

Not covered
-----------

- Metastability beyond one late cycle. The skew runs (above) exercise the
  flag ordering of the resets with one late cycle drawn at random, and prove
  nothing.
- Scan. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is not
  checked.
- Other lane counts. The bench does not override ``LANES``, so the runs
  use the default of 4.
- Chains of copies in the top-level runs, which simulate one copy with the
  bench as its neighbours. The array runs above cover four.
- Latency under bank conflicts and loader writes, which has no limit in
  the specification. Only the conflict-free latency is bounded.
- Grant order against the loader's write slot. No image loads during the
  bursts of the ``arbitration`` run, and the other runs check values and
  order only.
- Open points of the specification, which the top-level runs do not
  compare: the bus-error bit after a core reset in mid-image, the truncated
  bit when beats were skipped after a core reset, and the skipped bit once
  an image has been abandoned. The top-level runs also leave out the
  incomplete bit after such a skip. The array runs compare all of these.
- Configuration writes close to an image boundary, where either order is
  allowed. The bench holds the image bus while the configuration changes.
- The age of a STATUS snapshot, which is not measured.
- The template rate (one template beat every other cycle) and the other
  causes of ``img_ready`` low. These are seen only through throughput and
  results.
- Registration beyond the model's scenes. The model's own range is
  measured in ``runs/registration_range.rst``.

Coverage and mutants
--------------------

In the first whole sign-off the ten runs covered 99.3% of the RTL's lines
and 98.2% of its branches. The mutant check caught 93.3% of the mutants
drawn over all modules and all of those in control logic. Two survived:

- an inverted bit of ``current_age`` in the bank arbiter's oldest-first
  compare (``rtl/cie_bank_arbiter.sv``), which changes the winner only
  between lanes whose ages differ in that bit while both ask for one bank;
- the inverted ``lane_free`` flag of lane 3 (``rtl/cie_sampling.sv``), which
  only moves dispatch between lanes.

Neither changes a result value or the order, so only a test of the grant
order or of dispatch timing can catch them. The ``arbitration`` run was
added for them. With it, the sign-off's bench, coverage and mutant checks
pass with 99.3% of lines and 98.2% of branches covered, and all 30 mutants
of the same draw and all 20 in control logic are caught. The
``arbitration`` run catches both former survivors. In sign-off 4, with
``reset_crossing`` as the twelfth run and the new vectors, coverage is
99.1% of lines and 97.9% of branches, and mutants stay at 100% and 100%.

Protocol counterexamples
------------------------

The two counterexamples of the protocol models are covered as follows:

- An empty image's end mark admitted before the image is loaded: every run
  checks that an image's ``res_last`` comes only after its last pixel beat
  was taken. The ``edges`` run offers an empty image's end mark while the
  image loads. With the coordinate input changed to admit end-only beats
  at once, ``edges`` fails with "image 0: res_last before its last pixel
  beat was taken"; with the RTL as it is, it passes.
- A lane that never promotes its next entry: such a lane would hold its
  entry for ever, which stops retirement, and every run that samples
  (``workload`` first) would stop on its watchdog or on stuck traffic. No
  run was made with that fault put in.

Release 1.1: reset handshake
----------------------------

Release 1.1 changes the reset handshake between the ring node and the core
(specification, section "Resets"). Its RTL and bench changes are patches
under ``eco/reset_handshake``. ``make eco_src`` applies both to a copy in
the build folder, and ``make eco_base`` applies only the bench patch to a
copy of release 1.0's RTL, so every run below is made on both RTLs while
release 1.0's files stay as committed. On release 1.0's RTL the patched
bench gives the same log as release 1.0's bench in the twelve sign-off
runs and in ``reset_repeat`` (four-state simulator, fixed latency), and in
all 40 runs of ``make bench_skew``. The status snapshot check below was
added later and is not part of that comparison.

Reset pairs
~~~~~~~~~~~

``reset_repeat`` with ``+domains`` runs pairs of resets of the minimum
length (10 ring cycles, 113 ``clk`` cycles), of one domain or of both in
either order: ``ring_ring``, ``core_core``, ``ring_core`` and
``core_ring``, first domain first. The second pin falls N ring cycles after
the first one rises, for N from 0 to 8. Each pin moves at a falling edge of
its own clock, so at spacing 0 two ring resets merge into one of 200 ns,
while the core pin is high for one ``clk`` cycle between two core resets.
For each order and spacing there are four pairs. Three start during an
OVERRIDE write, 1 to 4, 5 to 8 and 9 to 12 ring cycles after its first
byte, and one starts after the write has reached the core.

Each pair is checked as follows:

- Before the pair, CONTROL and OVERRIDE are written with a new set, and one
  image must run with it.
- A probe image is released 8 ring cycles into the second reset. After a
  core reset it must run with the ring's set. After a ring reset it may
  also run with a set that the core still holds: the set from before the
  pair or the written one (``ring_ring``), or the set sent after the core
  reset (``core_ring``). The ring's set is then the reset values.
- 1 µs later the next image must run with the ring's set, CONTROL and
  OVERRIDE must read it, and STATUS and LAST_OFFSET must match the bench's
  model.
- After the last pair, both registers and then OVERRIDE alone are written,
  and the image after each write must run with the new set.

The sets have registration off and an override of 16 to 215 in magnitude,
so a cleared set, or one mixed from two sets, gives other intensities than
any allowed set. Each intensity drops the allowed sets that it does not
match, and the image keeps the last set left. An image of the pairs reports
only its first wrong intensity, so a run goes on through all its spacings
and prints one line for each (``reset_repeat: ring_ring spacing 2 pass``).
The port checks of the reset windows run throughout.

Status snapshot check
~~~~~~~~~~~~~~~~~~~~~

A register read is far too slow to see the core end's hazard, in which
the node takes a status snapshot while the core clears it (protocol
notes, "Two core resets, stale ring acknowledgement"). The skew runs
therefore bind a checker into the design (``tb/cie_tb_status_check.sv``).
It is listed only in the skew file list, because the sign-off's bench may
not reach inside the design, so the sign-off's runs do not contain it.

The checker reads the core's ``status_toggle`` and ``status_data`` at
every ``clk`` edge. A toggle made while the core was not idle sends a
snapshot, and any other change, a clear in particular, withdraws it. At
every ring edge where the node loads ``status_shadow`` (the node's own
load condition), the checker requires:

- the core's outputs unchanged since the previous ring edge, so that no
  shadow bit can come from a value in change,
- a snapshot that was sent and not withdrawn.

A change of the shadow to a nonzero value without a load also fails. RTL
simulation gives no mixed bits, so the checker judges when a load takes
place, which is where a mix would come from. Each failure is a bench
failure of the run, with a line that begins ``status shadow:``. There is
about one load every six ring cycles, for example 8,182 in one
``core_core`` run on release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Plusargs
     - Runs
   * - ``+test=reset_repeat``
     - Release 1.0's run, unchanged.
   * - ``+test=reset_repeat +domains=D``
     - The pairs of order D (or ``all``) at spacings 0 to 8, or at one
       spacing with ``+spacing=N``.
   * - ``+test=reset_repeat.D`` or ``reset_repeat.D.N``
     - The same, for run lists that carry only a test and a seed.
   * - ``+test=reset_crossing +domains=all``
     - ``reset_crossing``, then every pair. This replaces ``reset_crossing``
       among the sign-off's twelve runs.

In ``make eco_bench`` the new sign-off run has 2.53 million ``clk``
cycles and took 15 s in Verilator, and the twelve runs took 20.4 s
together.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Target
     - Runs
     - Time
   * - ``make eco_bench``
     - The sign-off command's bench, coverage and mutants on the patched
       copy, into ``build/signoff_eco_bench``. Skipped while its inputs are
       unchanged. Run in CI.
     - 2 min 31 s
   * - ``make eco_bench_skew``
     - ``make bench_skew``'s runs and one run of each pair order, at skew
       seeds 1 to 32 (288 runs) on the patched copy. Every run must pass.
     - 5 min 44 s
   * - ``make eco_bench_skew_base``
     - The same runs on release 1.0's RTL. Passes only if it fails
       exactly as recorded below: ``reset_repeat`` and the ``ring_ring``
       pairs with images that ran with a set they must not have,
       ``reset_crossing`` and the ``core_core`` pairs with status shadow
       loads, no other run failing and none ending in an error, and the
       pairs failing at exactly the recorded orders and spacings.
     - 5 min 40 s
   * - ``make eco_bench_array``
     - The array bench's nine runs on the patched copy. Run in CI.
     - 12 to 17 s

The skew times are wall-clock times on the shared machine, with the two
targets run one after the other and four simulator threads each. Both skew targets
print a table of the runs and of the failing pair runs by spacing.

Each release writes its skew runs and array bench into folders of its own:
release 1.1 into ``build/eco/reset_handshake/skew`` and ``.../array``,
release 2.0 into ``build/cie_1250/skew`` and ``.../array``, release 3.0
into ``build/cie_compact/skew`` and ``.../array``, and a new release passes
its own as ``ECO_SKEW_DIR`` and ``ECO_ARRAY_DIR``. In sign-off 8 releases
1.1 and 3.0 shared one folder side by side and deleted each other's logs,
and their steps passed with 102 of 102 and 337 of 337 runs, one of release
1.1's runs having ended in an error. A skew target now fails at once if
another run holds its folder's lock, and after the runs
``scripts/check_skew_summary.py`` fails it unless the summary (for the
array bench, its printed lines, kept in ``summary.txt``) holds exactly the
planned runs, ``ECO_SKEW_PLANNED`` (288) or ``ECO_ARRAY_PLANNED`` (9), each
once and all passed (on release 1.0's RTL runs may fail but none may end in
an error), with every line understood and the total line agreeing. ``make
check_skew_summary_cases`` shows the checker failing on edited copies of
real summaries (short, a run in error, two runs mixed, cut short, missing)
and passing the real ones.

Results
~~~~~~~

With skew seeds 1 to 32 (``make eco_bench_skew`` and
``make eco_bench_skew_base``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Release 1.0, failing
     - Release 1.1, failing
   * - ``resets +seed=1``, ``2`` and ``3``
     - 0 of 32 each
     - 0 of 32 each
   * - ``reset_crossing``
     - 32 of 32
     - 0 of 32
   * - ``reset_repeat``
     - 25 of 32
     - 0 of 32
   * - ``reset_repeat.ring_ring``
     - 24 of 32
     - 0 of 32
   * - ``reset_repeat.core_core``
     - 32 of 32
     - 0 of 32
   * - ``reset_repeat.ring_core``
     - 0 of 32
     - 0 of 32
   * - ``reset_repeat.core_ring``
     - 0 of 32
     - 0 of 32

On release 1.0's RTL the ``ring_ring`` runs fail at spacing 2 with 21
seeds and at spacing 3 with 12, and at no other spacing. Every failure of
``reset_repeat`` and ``ring_ring`` is a probe image that ran with none of
the allowed sets, as in the recorded miss. The ``core_core`` runs fail at
spacing 2 and 3 with all 32 seeds and at spacing 4 with 8, and
``reset_crossing`` fails with every seed in its phase of core resets
after a core reset. All of these failures come from the status snapshot
check: the node loads a snapshot of zeros that the core withdrew on the
ring's stale acknowledgement, or loads in the ring cycle in which the core
cleared it. This is the core end's counterexample of the protocol model.
No image took a wrong set in the core pairs, so the early clear changes
only the status. The ``ring_core`` and ``core_ring`` pairs pass on both
RTLs. On release 1.1 every run passes with the check. Over the
128 pair runs on release 1.1 there were 4,608 pairs. Of the 2,304 probe
images that could choose, 999 took the ring's set, 1,177 the set held
before the pair and 128 the written set.

With the RTL patch, ``make eco_bench`` passes the bench, coverage and
mutant checks. Coverage is 99.075% of the lines and 97.991% of the
branches (release 1.0 in sign-off 4: 99.066% and 97.945%), and no line or
branch of the ring node or the core's configuration is left uncovered. The
mutant check catches 30 of 30 mutants over all modules and 20 of 20 in
control logic. Two drawn mutants touch the changed logic, the ring flag's
falling value inverted and the core's idle term stuck at 0 where it gates
a configuration take, and both are caught. ``make eco_bench_array`` passes
all nine runs.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- The probe image, on release 1.0's RTL (above).
- The status snapshot check's load rules, on release 1.0's RTL (above).
  The same check fails ``reset_crossing`` on release 1.0 with fixed
  latency too (14 failures with bench seed 1).
- The status snapshot check's rule against a shadow change without a
  load, on a copy of release 1.1's RTL whose node loads the shadow in
  every cycle that it is not idle, without waiting for the toggle. With
  skew seed 1 ``resets +seed=1`` and ``reset_repeat.core_core`` each
  stopped at 25 failures, all of this rule. Without the check both runs
  pass on that copy.
- The next image, on a copy of release 1.0's RTL whose ring node sends no
  set after a ring reset (both causes of the resend taken out), with fixed
  latency and ``+domains=all``. It failed in every pair that the run
  reached, the first six spacings of ``ring_ring``, before the run stopped
  at 25 failures.
- The write after the last pair, on a copy of release 1.0's RTL whose ring
  node sends the set after a CONTROL write but not after an OVERRIDE
  write. Only that check failed, since every reset resends the set.
- The verdict of ``make eco_bench_skew_base``, on copies of its run folder
  edited to pass every run, to fail a ``core_core`` run at spacing 5, to
  end a run in an error, to add a watchdog failure and to drop one
  spacing's line. Each made the target fail with its reason. After the
  snapshot check was added, the new verdict was run again on copies edited
  to add a status shadow line to a ``ring_ring`` log, to fail a
  ``core_core`` run at spacing 5 and to pass every ``core_core`` run at
  spacing 4. Each made it fail.

We also changed rules of the fix in copies of the patched RTL, and made
``resets +seed=1``, ``reset_crossing``, ``reset_repeat`` and the four pair
runs on each with skew seeds 1 to 8 (56 runs):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Copy
     - Result
   * - Ring node clears its handshake on any acknowledgement seen in
       reset, one left from the last reset included (release 1.0's clear)
     - ``reset_repeat`` and ``ring_ring`` fail with all 8 seeds, at
       spacings 2 and 3
   * - The same, and the core not idle in the cycle after the ring flag
       falls
     - The same
   * - Either flag raised without waiting for the old acknowledgement to
       fall; the core's clear taken as in release 1.0; either end not
       idle in the cycle after the far flag falls; and three pairs of these
     - All runs pass (before the status snapshot check)
   * - The core's clear taken as in release 1.0, with the status snapshot
       check (``reset_repeat.core_core``, skew seeds 1 to 8)
     - Fails with all 8 seeds, at spacings 2 and 3 (seed 4 also at 4, seed
       6 only at 3)

With the flag raised from a flop and the clear taken from the flag, the
flag leads the cleared toggles by one ring cycle (about 11 ``clk`` cycles)
at the core, which one late cycle cannot overtake. Waiting for the old
acknowledgement is therefore a margin against more skew than the model
gives. At the core end an early clear changes only a status snapshot and
an acknowledgement, as in release 1.0, and the status snapshot check now
sees that change. We did not trace why the idle cycles are not seen, and
the other copies were not run again with the check. These rules are left to the protocol model of the
handshakes, whose fault patches take them out.

What these runs leave out:

- The sign-off runs the pairs with fixed latency, so they cover the new
  logic for coverage and mutants but cannot show the hazard. Only the skew
  runs can, and the sign-off does not read them. The status snapshot
  check is not in the sign-off's runs at all.
- On release 1.0, 8 of the 32 ``reset_crossing`` skew runs stop at the
  bench's limit of 25 failures in the phase of core resets after a core
  reset, so their later phases go unchecked on that RTL.
- Every skew run uses bench seed 1, so the write offsets and the sets are
  the same for all 32 skew seeds of a pair order.
- Pairs of more than two resets, and resets longer than the minimum except
  the merged pair at spacing 0.
- The gate-level runs of a whole sign-off will repeat the longer
  ``reset_crossing`` run. Their time with it has not been measured.

Netlist against the RTL
-----------------------

Sign-off's ``rtl`` check compares the final netlist with the RTL register
by register, with ``scan_en`` held at 0 and the scan outputs left out. It
proves the ports, every output, every register's clock and reset and every
macro input. Where it cannot decide a register's next state, it compares
that point in 64 random runs of 20,000 cycles instead and notes that the
check is not a full proof. The check still passes in that case.

We ran the check alone on release 1.0's layout. It passed in 305 s, and
7,650 of the 8,157 registers' next states were proved. 507 of its 25,345
compare points rest on the random runs, which found no difference. The
note names only the first three points in alphabetical order, which are in
the subpixel fit, but most of the 507 are in the FFT engines:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Registers left to the random runs
     - Points
   * - Twiddle multiply registers of both engines (``g_multiply``)
     - 324
   * - Template product (``re_re``, ``re_im``, ``im_re``, ``im_im``)
     - 112
   * - Stage outputs of both engines (``data_out``)
     - 61
   * - Subpixel fit: ``aligned_divisor`` of both dividers (4 bits) and
       ``axis_flat`` of both axes
     - 6
   * - Sampling: one bit each of two lanes' ``next_x``, ``next_y`` and
       ``current_fx``, and ``half_release_image[0]``
     - 4

The ECO's layout was not in the build folder, so the check was not run on
release 1.1 here. Its patch changes only the ring node and the core
configuration, so these units are the same RTL in both releases.

On release 2.0, synthesized against 800 ps, the check proved 7,640 of the
8,157 registers' next states, and 517 of the 25,345 compare points rest on
the random runs (whole sign-off of ``signoff/cie_1250.toml``), again with no
difference found. On release 3.0, release 1.1's netlist laid out in the
compact footprint, it proved 7,630 and left 527 points to the random runs,
with no difference found (whole sign-off of ``signoff/cie_compact.toml``,
``runs/compact.rst``).

Equivalence proofs
~~~~~~~~~~~~~~~~~~

The equivalence checker closes this gap for the whole netlist. It proves
the netlist's outputs and macro pins equal to the RTL's, with the registers
free rather than paired one to one, so it covers the logic behind all 507
points but makes no claim register by register. It holds ``scan_en`` at 0
and, with both clocks listed, does not look for glitches or crossings,
which are left to sign-off. ``make equivalence`` with these netlists
passed:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Netlist
     - Compared
     - Time
   * - Release 1.0's final netlist (``build/cie/final/cie.v``), from the
       layout that the ``rtl`` check read
     - 146 outputs, 728 macro pins
     - 51 s
   * - Release 1.1's synthesized netlist, against the patched RTL
     - 146 outputs, 728 macro pins
     - 45 s
   * - Release 1.1's final netlist, against the patched RTL, by ``make
       equivalence_eco_final`` (without hints; in ``make signoff`` since
       sign-off 7)
     - 146 outputs, 728 macro pins
     - 27 s
   * - Release 2.0's final netlist (``build/cie_1250/final/cie.v``),
       against the patched RTL, by ``make equivalence_1250_final``
     - 146 outputs, 728 macro pins
     - 48 s
   * - Release 3.0's final netlist (``build/cie_compact/final/cie.v``),
       against the patched RTL, by ``make equivalence_compact_final``
     - 146 outputs, 728 macro pins
     - not timed
   * - Release 3.1's placed netlist with the 605 spare cells, by ``make
       equivalence_spare`` (in CI), and its final netlist by ``make
       equivalence_spare_final``; the 55 spare flops stay free and unread
     - 146 outputs, 728 macro pins
     - 37 s (placed)
   * - The metal-only ECO dry run's final netlist, against the dry run's
       RTL, by ``make equivalence_metal_eco_final``
     - 146 outputs, 728 macro pins
     - not timed

``make equivalence_divider`` synthesizes ``cie_registration_divider`` alone
with the block's synthesis script and functional SDC, and proves that
netlist equal to the divider's RTL. The unit has 195 cells, 50 flops and
one clock gate. Its proof holds no input, because ``scan_en`` reaches only
the clock gate cell, which is the same in both designs. It keeps the glitch
rule on, since the unit has one clock. Synthesis and proof take 2 s, and the target runs every
time. Note that this proves a separate synthesis of the divider, not the
divider's cells in the block's netlist. The block's synthesis optimizes
across the divider's ports, so only the whole-netlist proof covers those
cells. We did not synthesize ``cie_registration`` alone for the
``axis_flat`` and ``axis_falling`` registers, because it holds both FFT
engines and the whole-netlist proof covers them.

The divider target was seen to fail on a copy of its netlist with one
AND2 cell changed to an OR2. The checker found ``quotient[1]`` different
and the target stopped with make exit 2.

What these proofs leave out:

- Register-by-register pairing of the 507 points. The checker's paired mode
  was tried on the divider and gave no answer, because the reference's
  register names do not pair with the netlist's.
- Scan mode, glitches and crossings in the whole-netlist proofs.
- Register pairing in release 1.1's final netlist. That netlist is release
  1.0's routed netlist with the ECO's gates copied in. With the hints of the
  ECO's synthesis the checker found no relation between the registers after
  12 minutes (exit 2, no answer). Without hints (``make
  equivalence_eco_final``) it proved the netlist equal to the patched RTL
  in 27 s, registers free.

Release 3.1: spare cells and the dry run
----------------------------------------

Release 3.1 runs release 1.1's locked bench unchanged: its RTL is release
1.1's patched copy, so the sign-off bench, coverage, mutants, skew runs,
array bench and four-state reset run judge it exactly as they judge
release 1.1. What the spare cells add is checked on the layout:

- ``make check_spares`` reads the final DEF and netlist against the spare
  plan that ``flow/spares.tcl`` writes: every planned spare at its place
  with its master and fixed, its data inputs on its group's tie net driven
  by the group's tie cell, its functional outputs open (a spare flop's QN
  may drive only scan inputs, through buffers), each spare flop clocked
  from its planned port (the pass-through groups through the pass-through
  branch), with SE on ``scan_en`` and in a chain of its clock, and no
  spare outside the plan. It reports the distance from each unit's
  registers to the nearest group and fails above 15 um. ``make
  check_spares_faults`` shows it failing on a copy with a spare NAND2
  removed and on one with a spare XOR's output on a register's data net;
  both are faults of ``signoff/cie_spare.toml``.
- ``make check_abstract_spare`` compares release 3.1's LEF with release
  3.0's committed one, outline and pins with their positions.

The metal-only ECO dry run changes the function, so its bench is a patch
on a copy of release 1.1's patched bench (``eco/metal_dry_run``). The
model predicts STATUS bit 5 in every STATUS read of the twelve sign-off
runs, and a test of its own, ``+test=synced``, checks the bit after a
core reset, a ring reset, an abandoned first image and a reset in the
middle of a chain. ``make dry_bench`` passes 13 of 13 runs on the changed
RTL, and ``make dry_bench_base`` passes only if the new test fails on
release 1.1's RTL, which it does with five errors. ``make dry_equivalence``
proves the gate-level change, applied to release 3.0's final netlist,
equal to the changed RTL; three wrong change files (one polarity, one
without the clear, one without the byte select) were refused.


Release 3.2: SRAM clock gates
-----------------------------

Release 3.2 changes only the clocking of the SRAMs, so the locked bench,
unchanged, judges its patched copy (``make power_src``) as it judges
release 1.1: ``make power_bench`` runs the twelve sign-off runs on it and
all pass, and sign-off's bench, coverage, mutants and gate-level runs
take the same copy. The bench cannot see a gate that opens in a cycle
without an access, since the macro models act only with ``ce_in`` high.
The wrappers' assertion that each gate's enable equals its macro's
``ce_in`` (functional mode, out of reset) is what catches it, in every run
of the bench: the fault ``bank_gate_always_open`` of
``signoff/cie_power.toml`` holds the bank gates open and fails the bench
on the assertion.

On the layout:

- ``make check_clock_tree`` with ``CLOCK_SRAM_WINDOW=10`` times each SRAM
  clock pin against the mean latency of ``clk``'s registers at SS and at
  FF, and its slew against the macros' 227 ps table. The fault
  ``sram_gate_small`` puts back an ICGx1 at the upper transpose buffer and
  fails it.
- The shift view check and the integration SDC check run with
  ``--srams-unclocked``: no SRAM pin may be timed in shift, and D pins that
  read only SRAM data are listed rather than failed in shift. Without the
  flag both fail on release 3.2; with it the shift view check fails on
  release 3.1, whose SRAMs are clocked in shift (720 SRAM endpoints).
- The floorplan check leaves the SRAM gates' tied scan enables out of the
  scan enable count and accepts the gates of their enables as loads of
  ``scan_en``; every other rule is release 3.1's.
- The spare check and its faults run on the layout, and CI runs the spare
  check on the placed layout with ``--before-tree``, where the
  pass-through branch does not exist yet and is not checked.
- ``make idle_power`` simulates the final netlist from reset through a
  configuration load over the ring, then measures power over 9,000 idle
  core cycles at TT with the sign-off SPEF. ``make idle_power_faults``
  shows it failing on a missing SPEF, a configuration that never takes
  effect, an empty dump and a netlist whose pins lack activity.
- ``make power_breakdown`` splits a sign-off run's power by kind, unit and
  macro; ``make power_breakdown_faults`` shows it failing on a cut table,
  a missing report and a fixed figure that does not close the sum.

Release 3.3: one layout for both grades
---------------------------------------

Release 3.3 has release 3.2's RTL, so the locked bench judges its copy
(``make grades_src``) at both periods: sign-off at 1,250 MHz runs the
bench, coverage, mutants and gate-level runs with the core clock at 800
ps (``build/cie_grades/design_1250.json``), and sign-off at 1,125 MHz at
888.88 ps. Each configuration holds the faults of the checks that read
its period or description: the reset run, model check B, the integration
SDCs and the bank gate held open; the layout's own faults are in the
1,250 MHz configuration.

The project checks (``make project_checks_grades``) run the root
Makefile's checks on the layout with the 800 ps constraints, then at
888.88 ps model check B, the integration SDC check on the 1,125 MHz
constraints, the four-state reset run from the bench itself and the array
bench. The reset bench fixes its clock at 888.88 ps, so the 800 ps run
reads a copy with that one line changed (``make
check_reset_x_grades_1250``), which must differ from the bench in that
line alone. ``make tap_slack_grades`` counts the setup slack that a
metal-only fix can tap; its script stops on a cut pin table and on a
cell without a unit (seen on a table cut inside a line).

Releases 3.4 and 3.5: repairs
-----------------------------

The copy of the bench for releases 3.4 and 3.5 takes
``eco/grades/bench.patch`` after the other patches, so its pairing and ring
runs hold the cases of the RTL repairs; the released bench files stay as
they are. The pairing run adds these cases to the bench's own:

- four images abandoned by a wrong image number on pixel beat 20, then a
  whole image with the first one's number, with no coordinate offered
  until the loader has started that fifth image;
- two whole images and three abandoned on pixel beat 5, the last with the
  first one's number, with no coordinate offered until the loader has
  taken that last one's faulty beat;
- an image that pauses after its patch rows until its offset is known;
- an abandoned image (pixel beat 700) and the four whole images after it,
  each sent once the one before has ended, with its template and first
  coordinate beat offered in the same cycle; then four more abandoned
  images and the four after them with the coordinates 4 and 1 cycles ahead
  of the template and 1 and 3 behind;
- a whole image with 1 to 8 clusters, three images abandoned on a random
  pixel beat from 0 to 16, each with one empty coordinate beat, and a whole
  image with the first one's number, with no coordinate offered until the
  loader waits at that last image's pixel beat 18 for the first one's half;
- sixteen images abandoned on pixel beats 0 to 16, four of each number,
  each with 0 to 4 clusters, then two whole images, with no coordinate
  offered until the loader has started the first whole one;
- four whole images, then one whose only coordinate beat is lost, once
  abandoned on a pixel beat and once whole, then six images of ten
  clusters, the first of which has lost its first beat too, its other
  beats 100 to 150 ns later, as a core reset of the copy west of this one
  leaves the stream;
- four whole images, three whose coordinates are all lost, each abandoned
  or whole at random, then three whole images, the first of them with the
  number of the last image before the loss;
- abandoned images until the loader holds the 65th with its first two
  template beats taken, checked 2,000 cycles after the 64th started, then
  two whole images, the coordinates of all of them offered after that;
- a whole image with registration on, paused at pixel beat 64 while
  OFFSET_OVERRIDE is written and registration turned off, an image
  abandoned on its template beat 1, and a whole image with the first
  one's number bit, which reaches the loader while the first image's
  offset is still being measured. The first image must keep its measured
  offset and the third takes the override; no intensity of the first
  image may leave before the third image's first beat is taken.

``+test=pairing_stream`` runs the last six alone, and ``+stream_case=N``
picks one of them (the last is case 7). The bench's pairing model pairs each coordinate image
with the image that its beats were built for, and drops the loader's older
images that no coordinates have taken, expecting the skipped bit for a
whole one among them. It compares the skipped bit after an abandoned
image. The ring run keeps, in order, every STATUS and LAST_OFFSET value
that the core can send, and every read of either register must return one
of those since the read before. It reads LAST_OFFSET back to back, one to
three idle cycles apart, while images register, and reads STATUS with the
core reset pin falling 0 to 5 ring cycles after the frame starts. ``make
grades_bench_repairs`` runs both in CI, and the pairing run once more on a
copy whose top has three lanes.

Seen to fail, at 800 ps, seed 1:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``+test=pairing``
     - ``+test=ring``
   * - release 3.5's RTL
     - PASS
     - PASS
   * - without ``pairing.patch`` (release 3.3's coordinate input)
     - FAIL, cycle 15304: an intensity where none is due
     - PASS
   * - with release 3.4's coordinate input
       (``tests/faults/pairing_by_number.patch``)
     - FAIL, cycle 43718: more than two coordinate beats of an image taken
       before its last pixel beat (the first new case)
     - PASS
   * - without ``register_read.patch``
     - PASS
     - FAIL, cycle 31198: LAST_OFFSET read 0x9000_0000, none of the
       core's snapshots since the read before (0x0000_0000, 0x904B_0020)

Each of the new cases alone (``+test=pairing_stream``), at 800 and 888.88
ps and at four and three lanes:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 3.3's coordinate input
     - Release 3.4's
     - Release 3.5's
   * - image after three abandoned ones
     - FAIL, traffic stuck
     - FAIL, its beats taken before its pixels
     - PASS
   * - sixteen abandoned images
     - FAIL, intensities where none are due
     - FAIL, intensities where none are due
     - PASS
   * - lost coordinates of an abandoned image
     - PASS
     - FAIL, image n+4's beats taken before its pixels
     - PASS
   * - lost coordinates of a loaded image
     - FAIL, traffic stuck
     - FAIL, traffic stuck
     - PASS
   * - three images lost in a row
     - FAIL, traffic stuck
     - FAIL, image n+4's beats taken before its pixels
     - PASS
   * - loader 64 images ahead
     - FAIL, no hold, then intensities where none are due
     - FAIL, no hold, then traffic stuck
     - PASS

Each copy gave the same verdicts and first failures at 800 and 888.88 ps
and at four and three lanes (``runs/stream_pairing.rst``).

Case 7 (offset pending) was added to release 3.5's bench after its
sign-off runs, for a fault that passed every CI run: the registration
unit's template buffer flags reading 1 from reset on (their reset
condition inverted in ``rtl/cie_registration.sv``). The loader then starts
the image two after one that is still registering at once, and that start
writes the configuration in force into the slot whose offset the earlier
image still has to take. Release 3.5's copy passes the case at 800 and
888.88 ps and at four and three lanes, the third image's beat 2 taken 258
cycles after its beat 0. With the fault planted, the case alone and the
whole pairing run fail in all four, each with 10 wrong intensities of the
first image (888.88 ps, four lanes: cycle 5,379 alone, cycle 124,568 in
the pairing run), so ``make grades_bench_repairs`` stops CI
(``runs/offset_pending.rst``). Sign-off
at 1,250 MHz plants the three faults (``pairing_verdict_follows_loader``,
``pairing_by_number``, ``register_read_torn``). At 888.88 ps all 12 runs
pass on release 3.5's copy (``make grades_bench``), and the ring run fails
there too without the read patch.

Weaknesses of these cases:

- A LAST_OFFSET read tears only where a snapshot lands between its data
  bytes, about every other change; the run sees about seven changes.
- A STATUS tear is caught by the reset sweep alone, which relies on the
  delay from the reset pin to the cleared register falling within the six
  cycles swept. A tear in ordinary traffic (a sticky bit and the count in
  one snapshot) is not aimed at.
- With reads far apart, a read may return any value since the read before,
  so the check is looser. The value check runs in the ring run only.
- The timing of the abandoned image and the four after it rests on sending
  each image once the one before has ended; on release 3.3's RTL,
  coordinates up to one cycle behind the template fail and two or more do
  not.
- The lost coordinates are left out of the stream at the west port of the
  copy under test, as a reset of the copy west of it leaves it; the bench
  has one copy, and the array bench's core reset run does not aim at an
  image lost whole.
- The bench does not check when the skipped bit of a dropped image is set,
  only that it is set by the next STATUS check, nor the cycle in which a
  dropped image's half is freed, only that the traffic after it ends.
- Four or more images lost in a row, which the interface excludes, are not
  run.
- Case 7 shows an early image start only through the configuration that
  the start captures: the workload scene's images share one template, so
  template words written early over the buffer of an image still
  registering would change no output, and with the configuration writes
  taken out of the case the template flag fault passes it. The case gives
  the third image about 260 cycles before the first image's offset; its
  check that no intensity of the first image leaves before the third
  image's first beat guards the order, not that margin. The released
  bench files of releases 1.0 to 3.2 do not hold the case.

