Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. A second round of cases came from a
later reading of the plan and the requirements. Each fault that was shown
is listed here with the fix that the specification now carries and the test
or run that covers it. Every bench run named here passes in the sign-off's
bench check, and the layout checks named here pass on the routed block;
``runs/`` and the README give the figures.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ready registered on both sides of the coordinate chain, a copy
       learns one cycle late that its east neighbour stopped, so it either
       loses or repeats a beat, or sends every other cycle; 1,024 beats then
       take 2,048 cycles against 1,600.
     - high
     - ``coord_e_ready`` alone loads the east output register and pops the
       west skid buffer in the same cycle; ``coord_w_ready`` stays a flop.
     - bench run ``backpressure`` (ready toggling every cycle, random
       stalls, no loss or duplicate, full rate when ready); the abutted-pair
       model check times the ready path
   * - R2
     - The plan's first sampling model let a lane start its next entry in
       the cycle it finished, with 8% random loader writes and one copy;
       with the real loader pattern and four chained copies, S is about
       1,540 cycles and the margin under 4%; at three lanes the latency
       reaches 23.
     - high
     - Each lane has a next-entry register filled off the grant loop;
       P = max(bus, S, (R + S) / 2) is stated.
     - the cycle model with the loader pattern and four coupled copies
       (``runs/cycle_model.rst``) against the bench's ``image_cycles``; the
       workload goal; bench run ``latency``
   * - R3
     - Template products kept in Q15 round to zero for typical bins, so the
       correlation surface is flat, every offset is (0, 0), and a bit-exact
       bench still passes.
     - high
     - The product keeps a 16-bit window of the 32-bit products, saturated
       to 23,100. It was rhe(q, 2) and is now rhe(q, 5) (case L3 below).
     - bench run ``edges``: known shifts on the dimmest and brightest images
       checked against the true shift, not only against the model; the
       model's check of the stated registration range
   * - R4
     - A one-sided reset breaks the configuration handshake: after a ring
       reset the core takes reset data as a write; after a core reset the
       ring takes a write as done that the core never ran.
     - high
     - In-reset flags cross both ways; handshakes idle while either is set;
       the ring node sends the whole configuration after either domain
       leaves reset; the core applies it at image boundaries.
     - bench run ``resets`` (each reset alone and both, in each cycle of a
       configuration and a status transfer)
   * - R5
     - A copy reset in mid-chain drops beats, an end mark among them, and the
       copies east of it pair image M's coordinates with image M-1's pixels
       for good.
     - high
     - A 2-bit image number on every coordinate and on the image bus;
       pairing by number; a number change without an end mark closes the
       old image as truncated.
     - bench runs ``resets`` and ``pairing``
   * - R6
     - With four results a beat and input gaps, cluster 0 waits for cluster
       3 (17 cycles), and a lone coordinate that does not end its image
       never leaves.
     - high
     - ``res_keep`` on every beat; a beat leaves when full, at image end, or
       when its oldest result has waited two cycles.
     - bench run ``latency`` (gaps of 1 to 20 cycles and a lone coordinate)
   * - R7
     - Ports take a transfer in the first cycle of reset, since the ready
       flops sampled the reset high at that edge; the beat is then dropped.
     - medium
     - Port ready and valid flops are held in reset from one cycle before
       the domain until one cycle after it.
     - bench run ``resets`` (reset at every cycle offset within a transfer,
       an access in the first cycle after reset)
   * - R8
     - Abutted pair at FF: east register at 170 ps and west at 200 ps give
       -14 ps of hold; no room is left for the port buffer that sign-off
       requires.
     - high
     - Port buffers and hold cells are allowed; west input and east output
       registers of each pass-through share one clock branch within 15 ps;
       at least 20 ps of hold slack in the pair check.
     - the abutted-pair model check at SS and FF (worst hold +97.6 ps at FF);
       the clock check's pass-through spread (2.3 ps)
   * - R9
     - The macro row of the first plan was 144.3 um in a 147.7 um west arm,
       leaving 3.4 um for halos and five gaps.
     - high
     - The four small macros stand two high as one pair of facing columns;
       the row is about 120 um.
     - the first floorplan run and the project's floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset a copy waits for an image that it has lost: the
       bus does not resend it, the coordinates stay at the old number, the
       skid buffer fills, and the whole chain hangs. With two bits, a
       number comparison cannot tell behind from ahead.
     - high
     - After a core reset, beats are forwarded east without sampling until
       one carries the number of the first whole image that the loader has
       taken; skipped images set STATUS.
     - bench run ``resets`` (core reset while an image is sampled and the
       next is loaded); array run ``core_reset`` (copy 1 of four reset in
       mid-image, the copies east of it flag the gap)
   * - S2
     - The template product saturates each component to 16 bits, so a bin
       of magnitude 46,340 can rotate onto the real axis in the inverse
       transform and wrap negative; the peak moves, and a model with the
       same rule wraps too.
     - high
     - Each component of the product saturates at 23,100, so the magnitude
       stays below 32,768 through every rotation.
     - bench run ``edges`` on the brightest image against the true shift;
       the model's own check of the bound
   * - S3
     - A reset of one copy removes beats in mid-image; the copies east of
       it see the same number and a normal end mark and report too few
       intensities as complete.
     - medium
     - A 12-bit beat sequence number in the spare bits of each beat; a gap
       sets the incomplete bit of STATUS. The loss is detected, not
       repaired.
     - bench run ``pairing``; array run ``core_reset``
   * - S4
     - After a core reset the first image can start before the ring node
       has resent the configuration, so it runs with reset values; a
       boundary during a resend applies a mix of old and new registers.
     - medium
     - ``img_ready`` stays low after a core reset until a complete set has
       arrived; sets are taken whole in one cycle.
     - bench run ``resets`` (configuration written, core reset, next image
       checked against the configured override)
   * - S5
     - A toggle can cross before the reset flag that was raised with it, so
       the far side takes a cleared toggle as a new transfer with cleared
       data. RTL simulation, where both synchronizers switch together,
       does not show it.
     - medium
     - The flag rises first; toggles and their data clear only once the far
       side has returned the flag or is itself in reset; the reset's
       minimum length covers that round trip.
     - ``make bench_skew``: runs ``resets`` and ``reset_crossing`` (each
       reset at its minimum length, in each cycle of a crossing transfer)
       with a synchronizer model that adds a random extra cycle, under
       eight seeds. A copy of the RTL without the flag-first ordering
       fails them; the design passes. Run ``reset_repeat`` (two ring
       resets 1 to 3 ring cycles apart) fails on release 1.0 and passes
       from release 1.1 (case L5).
   * - S6
     - The ring has no frame boundary, so a node leaving reset in mid-frame
       takes a data byte as a hop count and executes the rest.
     - medium
     - Valid is high through a frame and low between frames; after reset a
       node waits for a gap; frames of the wrong length are not executed.
     - bench run ``ring`` (short and long frames) and ``resets`` (ring
       reset released in mid-frame); array run ``ring_reset`` (one copy's
       ring node reset at each byte of a frame and released around frames)

Later findings
--------------

Closure and its tests found these faults after the RTL freeze. Each is
handled as the review cases above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The SS view was up to 15.3 ps pessimistic on 21 input arcs against
       the extracted layout. Synthesis ties inputs of wide AND-OR gates
       together (7,802 gates), and the views' writer times such a gate
       about 12 ps slower than the sign-off timer.
     - medium
     - A netlist step before the floorplan rewrites each to the smallest
       gate with the same function of its distinct nets.
     - model check A at SS, TT and FF (``runs/closure_1.rst``); the
       equivalence check of the placed netlist in CI
   * - L2
     - A bank arbiter whose age compare is wrong in one bit, or whose lane 3
       never takes an entry, passed every bench run (two surviving
       mutants).
     - medium
     - None in the design: the test was weak.
     - bench run ``arbitration`` (grant order and dispatch cycle by cycle
       for a fixed conflict pattern); sign-off's mutant check
   * - L3
     - With rhe(q, 2), 114 and 132 of the 256 product bins saturate on
       workload and bright images, which then register within half a
       pixel only up to 1/2 pixel of shift. A dim image shifted by 4 pixels
       lands on a wrong peak, because the host's 16-bit template keeps two
       or three bits.
     - medium
     - The host computes the template exactly, and the product keeps
       rhe(q, 5) with the same saturation, which still bounds the inverse
       transform (case S2).
     - the model's checks (dim 4-pixel case, stated range);
       ``runs/registration_range.rst``; bench runs ``edges`` and
       ``workload`` with the new vectors
   * - L4
     - Hold at FF after routing fell to 5.5 ps on the banks' write data and
       9.5 ps at ``scan_in[12]``, under the 10 ps that flat timing of the
       abutted copies needs.
     - medium
     - Repair sees 12 ps more hold uncertainty at the SRAMs' clock pins
       and 10 ps more at every input port.
     - sign-off's hold check at FF; the abutted-pair model check
   * - L5
     - Two ring resets 1 to 3 ring cycles apart: the ring node takes the
       core's acknowledgement of the first flag for one of the second,
       clears its configuration handshake while the core still takes
       transfers, and an image runs with a cleared set. At the core end,
       two core resets 2 to 4 ring cycles apart let the ring node load a
       status snapshot that the core had withdrawn.
     - high
     - Release 1.1 (a functional ECO): a flag rises only after the
       acknowledgement of the previous one is seen low and stays up until
       it is seen high, the handshake clears only on that, each end stays
       idle one cycle after the far flag falls, and each domain holds its
       acknowledgement low in its own reset (specification, "Resets").
     - the handshake model (``make model``, with release 1.0's rules as
       fault patches in ``make model-faults``); ``make eco_bench_skew``
       (reset pairs of both domains at spacings 0 to 8, 32 skew seeds,
       with the status snapshot check) and ``make eco_bench_skew_base``
       (release 1.0's RTL fails as recorded); ``make check_reset_x_eco``
       on the ECO's netlist; sign-off 5 of ``signoff/cie_eco.toml``

   * - L6
     - The frozen table of release 1.1 gave a fixed reason that spoke of
       replacement registers clocked from the nearest leaf, while the ECO
       adds no register; a reader of the table takes a clock tree change
       that did not happen.
     - low
     - The reason is written from the ECO's layout report: the removed
       cells by kind and the added registers, or none.
     - ``make eco_frozen`` (28 cells removed, 1 buffer, 7 inverters and 20
       logic gates, no register added); sign-off's ``rebuilt`` check of
       ``signoff/cie_eco_frozen.toml``
   * - L7
     - The reset-length rule of the integration notes (6 ring cycles once
       three resets follow each other, core clock at least as fast as the
       ring clock) rested on model runs made by hand, which nothing
       repeated.
     - medium
     - Each larger run of the handshake model is a patch with its expected
       result, and ``make model-resets`` asserts it, the failing ones by
       their property. ``make signoff`` runs it.
     - ``make model-resets`` (five runs, about 6 minutes, outside CI)
   * - L8
     - Sign-off's register-level comparison of the netlist with the RTL is
       not a full proof: 507 of 25,345 compare points of release 1.0 rest
       on 20,000 random cycles, most in the FFT multiplies and the template
       product and 6 in the subpixel fit's divider and axis registers. Neither the README nor
       the verification notes said so.
     - medium
     - The verification notes say so. The equivalence checker proves the
       divider alone and the whole final netlists with registers free,
       which covers the logic behind every one of those points.
     - ``make equivalence_divider``; ``make equivalence`` of each final
       netlist (``equivalence_eco_final``, ``equivalence_1250_final`` and
       ``equivalence_compact_final`` in the project checks of releases
       1.1, 2.0 and 3.0); verification notes,
       "Netlist against the RTL"
   * - L9
     - The synthesized cell counts did not tie: the README gave 41,204 and
       40,460 where the ECO record gave 41,212 and 40,468.
     - low
     - The release notes say which count each figure is. The synthesis
       report counts the eight macros, sign-off's ``synth_cells`` leaves
       them out, and its ``size`` note counts logic cells without buffers
       and ties; the README gives placed cells.
     - Release notes, "Cell counts"; ``runs/signoff.csv``
   * - L10
     - Both grades take the same array slot, so a chip could put a
       release 1.1 copy beside a release 2.0 copy, while model check B
       timed only two copies of one grade. Release 2.0's clock-to-output
       and insertion differ from release 1.1's.
     - medium
     - A check that times a copy of each grade abutted, in either order,
       at release 1.1's period, in both modes, with model check B's
       margins. The integration notes say that such a row runs at 1,125
       MHz at most.
     - ``make check_mixed_row`` (in CI) and ``make check_mixed_row_shift``
       in release 2.0's project checks; fault ``mixed_row_hold_late``;
       ``runs/speed_1250.rst``, "Read after sign-off 6"
   * - L11
     - The four-state reset check of release 2.0 ran its core clock at
       888.88 ps, since the locked reset bench fixes that period; the
       grade's own clock was never simulated from unknown state.
     - low
     - The check runs a copy of the bench written by the make target with
       the core clock at 800 ps, which must differ from the locked bench in
       that line alone.
     - ``make check_reset_x_1250`` in release 2.0's project checks
   * - L12
     - Pairing by number (case R5) kept a verdict and a readiness per
       number, tied to the loader's and the window's events. An abandoned
       image's coordinates could pair with a later image of its number, a
       fourth abandoned image of a number was sampled, and a loaded image
       whose coordinates were all lost west of the copy kept its half and
       stopped the copy (releases 1.0 to 3.4; release 3.4 mended two of
       the cases only).
     - high
     - Each image gets an index on both streams whose low bits are its
       number, counted on from the image before; a coordinate image pairs
       with the loader's image of its index, a loaded image that the stream
       passes is dropped with the skipped bit, and the loader holds the bus
       while 64 started images follow the stream (release 3.5,
       specification, "Release 3.5").
     - bench run ``pairing`` (six cases of lost and abandoned images, also
       ``+test=pairing_stream``), at three lanes too; sign-off faults
       ``pairing_verdict_follows_loader`` and ``pairing_by_number``
       (``runs/stream_pairing.rst``)

Compact footprint review
------------------------

One reviewer read the requirements and the plan's section on the compact
footprint (release 3.0), hunting faults against the budgets. The
geometry held when recomputed: 444 rows give 191.808 x 119.88 um, the
macro row fits the west arm, the 75 west and east pins fit below the
notch floor and the insertion delay does not grow. Cases C1 to C4 are the
faults found; cases C5 to C9 came from reading release 2.0 and the
project before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The utilization ceiling of 70%, set for the 52% outline, fails every
       routed layout of the new one: release 1.1's routed content is about
       73.5% of the 19,916 um2 core. Holding 70% would need a box of about
       24,100 um2, above the goal.
     - high
     - Release 3.0 has its own ceiling of 78% with its reason in
       ``flow/config_compact.mk``, and a placement density of 0.62 set from
       the rows that the macros and halos leave (the cells fill about 54%
       of them).
     - ``make check_floorplan_compact`` on the placed and the final DEF (74.1%
       routed, 132 checks pass); fault ``die_not_frozen`` in
       ``signoff/cie_compact.toml``
   * - C2
     - With release 1.1's row, the west column of small macros stands 13.6
       um from the west edge and reaches down to about 34 um, in front of
       most west pins at release 1.1's offsets.
     - medium
     - The pins move below the macro row (1.596 to 37.116 um), so only their
       top 3.3 um face the column, 13.6 um away; the escape bands are 30 um
       deep.
     - The trial's global route: west and east pin fronts at most 88.9%
       and 82.9% usage, no edge over there (``runs/compact.rst``)
   * - C3
     - Release 1.1's pin positions do not fit: ``res_data[48..63]`` lie
       past the new 191.808 um edge, and the clock and reset group stands
       10 to 13 um from the new middle.
     - medium
     - Release 3.0 has its own pin position file, generated from release
       1.1's order, edges and layers and the outline: each group keeps its
       spacing, ``clk`` stands on the track nearest the middle, the
       ``res_*`` group is centred under the notch's arm, the west and east
       pins at equal offsets.
     - ``make pins_compact`` (the committed file equals the generated
       one); ``make check_pin_order`` on the compact DEF; ``make
       check_pins_compact`` compares the LEF's names, layers, edges and
       order with release 1.1's and the twins' offsets, fault
       ``pins_swapped``
   * - C4
     - The rows' power density rises about 1.42 times, not by a quarter,
       since the macros keep their area; release 1.1's 0.86% on VDD scales
       to about 1.2%, and the chip's share of 2% falls to about 0.8%.
     - low
     - The plan uses 1.42. The strap pitch was set from the first IR map
       (0.81% VDD, 1.11% VSS), which left room to double the M6 pitch for
       routing; the integration notes give the chip's share.
     - Sign-off ``ir`` on release 3.0; integration notes, "Power"
   * - C5
     - Release 2.0's SRAM clock pins arrived 31 to 37 ps ahead of the
       registers because the tree builder hung their buffers a level
       higher; nothing bounded it.
     - low
     - Release 3.0's clock depth report fails where an SRAM clock pin lies
       more than 10 ps from the registers' mean at SS
       (``CIE_SRAM_CLOCK_WINDOW``).
     - ``make clock_depth_compact`` in release 3.0's project checks; seen
       to fail with a window of 1 ps
   * - C6
     - Every release so far kept a few gcell edges over the cut capacity
       with tracks free, and routed on.
     - medium
     - Release 3.0's floorplan was changed until global routing ended with
       no edge over (escape bands 30 um deep, M6 straps at 10.8 um).
     - ``runs/compact.rst``, run 2: 0 edges over, detailed routing clean
   * - C7
     - ``make signoff`` took 151 minutes for three releases run one after
       the other; with a fourth it would near the landing window.
     - medium
     - After the shared synthesis runs, two chains run side by side
       (releases 1.0 and 1.1; releases 2.0 and 3.0), each sign-off run on
       7 cores; three runs at once on all cores filled the machine's 47 GB
       and were stopped. The project checks of release 2.0 follow.
     - ``make signoff``, its run time in the sign-off record
   * - C8
     - ``make signoff`` ends with ``make model-resets``, which needs the
       package ``rumur``; the README named it only for ``make model``, so
       a new user's run failed at its end.
     - low
     - The README says that ``make signoff`` needs it.
     - README, "Tools"
   * - C9
     - The README had grown to 274 lines while the requirements ask for a
       short one, and a third footprint would make it longer.
     - low
     - The README keeps the design, one picture, one targets table with a
       column per release, the signed-off releases and the open items;
       the per-release detail is in ``doc/release.rst``.
     - README

Spare cells review
------------------

One reviewer read the requirements, the plan's section on spare cells and
a metal-only ECO (release 3.1), release 3.0's layout record and flow
settings, the specification's scan and floorplan sections and the sign-off
command's help on the frozen and equivalence checks. Cases S1 to S5 are
the faults found; cases S6 to S10 came from reading release 3.0's records
and a clean-checkout ``make signoff`` before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare registers of the plain flop in a full-scan flow either become
       scan flops and stop the stitch with a tied clock, or, placed after
       the swap, break the rule that every flop is a scan flop and leave a
       used spare on no chain.
     - high
     - The spare register is the design's scan flop (SDFHx1, LVT), placed
       before the chains are stitched, with D tied, SE on ``scan_en`` and
       its clock on a tree, so it joins its strip's chain and an ECO
       touches only D and QN.
     - ``make check_scan`` on release 3.1 (16 chains, 534 or 535 flops and
       189); the shift run and sign-off in ``runs/spare.rst``; the
       floorplan check's flop rule (132 checks pass); ``make
       check_spares`` checks each spare flop's clock and chain
   * - S2
     - Tied spare clock pins leave registers unclocked and their inputs
       unconstrained; a branch added at the ECO moves a leaf's sinks,
       possibly the pass-through branch or an SRAM clock buffer; a STATUS
       fix needs a ``ring_clk`` register.
     - high
     - Every spare clock pin is on a tree: ``ring_clk`` for the ring
       node's group, the coordinate pass-through branch for the west and
       east port groups, ``clk`` for the rest. The tree builder balances
       them; they count as sinks in every clock check.
     - Sign-off's ``constrained`` and ``clocks`` on release 3.1; the
       project's clock tree, pass-through and SRAM clock window checks
       (8,023 and 189 registers, spares included); the dry run used the
       ``ring_clk`` spare flop
   * - S3
     - Keeping spares out of the 30 um escape bands leaves the coordinate
       input and result output 20 to 30 um from a spare.
     - medium
     - Groups are allowed in the bands; the port register clusters of each
       edge get a group of their own.
     - ``make check_spares``: every unit's registers within 12.7 um of a
       group (coordinate input 10.9, result output 9.5)
   * - S4
     - With only spare buffers for repair, a tap's branch slows its driver
       by 15 to 20 ps at SS; a tap in the FFT or lane classes goes
       negative.
     - medium
     - The ECO flow chooses each tap among its candidates by slack and
       refuses one under 30 ps at SS; the grid is denser in the band below
       the macros.
     - ``runs/metal_eco.rst``: every tapped net's slack before and after
       at SS and FF (the register output lost 36 ps of 220 ps); the dry
       run's whole sign-off
   * - S5
     - Release 3.1 and the dry run add about 55 minutes and a second ECO
       sign-off to ``make signoff``; left out, the dry run is judged once
       on a database that every later run rebuilds.
     - medium
     - ``make signoff`` builds and signs off releases 1.0 to 3.1 and the
       dry run in two chains planned from sign-off 8's step times, each
       step that reads the other chain's layout waiting for its marker.
     - Sign-off 9 (``runs/signoff_9.rst``): 188 minutes from a clean
       checkout, with a CI run and release 3.1's release run sharing the
       machine part of the time
   * - S6
     - The closing records gave the slack by path class at global routing
       but not the worst setup and hold paths at sign-off.
     - low
     - ``make signoff_paths`` reads a sign-off run's reports and prints the
       worst setup and hold paths by mode and corner with their class and
       largest stages; each closing record has a table from it.
     - ``runs/signoff_4.rst``, ``eco_1.rst``, ``speed_1250.rst``,
       ``compact.rst``, ``spare.rst``; fails on a truncated report
       (``make check_signoff_paths_case``)
   * - S7
     - The integration notes' clock table gave release 1.0's sign-off 4
       figures only.
     - low
     - The table gives each release's clock arrivals at the pins (``clk``
       and ``ring_clk``, SS and FF, earliest, mean and latest register)
       from its sign-off run.
     - Integration notes, "Clocks"
   * - S8
     - The IR maps were 320 by 200 pixels with no scale, and the congestion
       map had no legend.
     - low
     - Both are drawn 1,000 pixels wide on the layout's outline with the
       macros named and a colour scale that names its values.
     - ``runs/cie_compact_ir_vdd.png``, ``_ir_vss.png``,
       ``_congestion.png``, and release 3.1's maps
   * - S9
     - Release 3.0's release run ran where the lock was not beside the
       checkout, so its lock check was not applicable.
     - low
     - Release 3.1's sign-off and release runs run in checkouts beside the
       lock.
     - Sign-off 9 and ``runs/release_5.rst``: ``PASS lock 3 of 3`` in every
       run
   * - S10
     - The two chains of ``make signoff`` ran release 1.1's and release
       3.0's skew runs in one folder; a run ended in error with its log
       deleted and both steps passed ("102 of 102", "337 of 337").
     - high
     - Each release's skew runs and array bench have a folder of their own
       (and its project checks a check folder of its own), a lock stops
       two runs in one folder, and the step fails unless its summary holds
       exactly the planned 288 (or 9) runs with none in error. The patched
       RTL copy is made in a temporary folder of its own.
     - ``make check_skew_summary_cases`` (16 cases, in CI): fails on a
       short summary, on a run in error and on two chains' runs mixed;
       sign-off 9, where each release's 288 skew runs and 9 array runs
       passed in their own folders

SRAM clock gating review
------------------------

One reviewer read the requirements, the whole plan, the macros' Liberty
views, the bench's SRAM models and file list, and release 3.1's SRAM
wrappers, clock gate, arbiter and registration unit. Cases P1 to P4 are
the faults found; cases P5 to P7 came from reading release 3.1's records
and a clean-checkout ``make signoff`` before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An ICGx1 in front of a 25 fF macro clock pin gives about 149 ps of
       delay and 302 ps of slew at SS, beyond the macro's 227 ps table,
       and the tree builder neither buffers nor sizes a net with one sink.
       Balanced at its own clock pin, the macro pin would land about
       149 ps after the registers, and the macros' 720 input pins would
       need about 69 ps more hold at FF.
     - high
     - The RTL keeps ICGx1. The clock-tree script sizes each SRAM gate to
       ICGx4, places it beside its macro's clock pin, keeps the tree
       builder off the gate's net so that the gate drives the pin alone,
       and asks for each gate's clock pin 30 ps before the registers; the
       four gates that the tree leaves latest take ICGx5 after it.
     - ``make check_clock_tree CLOCK_SRAM_WINDOW=10`` on release 3.2 (in
       its project checks): every SRAM pin within 10 ps of the registers'
       mean at SS and at FF and its slew against 227 ps; hold at FF in
       sign-off; fault ``sram_gate_small``. ``runs/power.rst``
   * - P2
     - The saving estimate left out transpose 0's second use (the
       correlation surface for the fit), so it gave 10.8 mW instead of
       about 10.1 mW.
     - high
     - Duty cycles and the saving are measured from the workload before
       and after, by macro.
     - ``make power_breakdown`` on release 3.1's and release 3.2's
       sign-off runs (``runs/power.rst``)
   * - P3
     - A bank gate opened by "a request for the bank pending in the
       window" would be open in almost every cycle (28 entries, each
       needing a given bank with probability near 0.47), and the bank
       saving would fall to near zero.
     - high
     - The bank gate takes the loader's write or any lane's request for
       that bank, from register outputs and off the grant loop, which
       equals ``bank_enable``; each wrapper asserts that the gate's
       enable equals its macro's ``ce_in`` in functional mode out of
       reset.
     - The assertion in every run of the bench (``make power_bench`` and
       sign-off's bench); fault ``bank_gate_always_open``; the enable
       paths at sign-off in ``runs/power.rst``
   * - P4
     - A gate whose scan input is on ``scan_en`` passes every shift edge,
       and ``ce_in`` from chain data writes the banks in shift. A new gate
       module would be a file that the bench's file list does not compile.
     - medium
     - ``cie_clock_gate`` in each wrapper with its scan input tied low and
       its enable ANDed with not ``scan_en``; the assertion is off in
       shift and in reset; only existing files change.
     - The scan shift run and shift views on release 3.2; the bench
       compiling the patched copy (12 of 12)
   * - P5
     - Sign-off 9, recorded as a clean-checkout run, had its checkout
       moved from one commit to another at minute 75.
     - medium
     - A whole-run record stays at one commit; a later fix is recorded by
       a later run.
     - Release 3.2's release run, in a clean checkout of ``c9b34ff``
       that no commit moved (``runs/release_6.rst``); its sign-off run
       ran in the working checkout, where one commit of documents landed
       during it (``runs/power.rst``)
   * - P6
     - Sign-off 9 shared the 15 cores with a CI run and, from minute 127,
       the release run, so its 188 minutes say little of the chains' own
       time.
     - low
     - Run times are given from runs that had the machine alone, and the
       runs are kept within the cores.
     - The step times in the ``make signoff`` comment, from the
       160-minute run below and release 3.2's runs
   * - P7
     - ``make signoff`` from a clean checkout of ``b7e2435``, alone on the
       machine, ran in 160 minutes with every release's sign-off and
       project checks passing; release 3.2 adds a layout, a sign-off run
       and its project checks.
     - low
     - Release 3.2's steps join the chains of ``make signoff``, placed
       from the measured step times.
     - The schedule in the root Makefile; a whole run with release 3.2 is
       open (README)

One layout for both speed grades review
---------------------------------------

One reviewer read the requirements, the whole plan, release 3.2's and
release 2.0's layout records, release 3.2's flow settings, clock gate
script, sign-off configuration and limits, the constraints and the
release and integration notes. Cases G1 to G3 are the faults found; cases
G4 to G6 came from reading release 3.2's records and a clean-checkout
``make signoff`` before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The integration notes leave the chip 1.17% on VDD and 1.02% on VSS
       above each copy of release 3.2 (0.83% and 0.98%). At 1,250 MHz the
       block's current rises 7 to 11%, so a chip that takes release 3.3
       in place of release 3.2 would pass 2% on both rails while the
       block's own sign-off passes.
     - high
     - The grid is made stronger inside the same LEF to hold the drop at
       1,250 MHz within release 3.2's figures; failing that, each grade
       gets its own share.
     - Release 3.2's grid at 800 ps dropped 1.09% on VDD (run 1 of
       ``runs/grades.rst``); with M5 straps at half the pitch the 1,250
       MHz sign-off reads 0.66% on VDD and 0.64% on VSS, the 1,125 MHz one
       0.60% and 0.58%, and the LEF is release 3.0's byte for byte; the
       integration notes keep release 3.2's share for both grades
   * - G2
     - A goal of 55.5 mW (50 mW scaled by 1,250/1,125) also scales the
       17.1 mW of fixed macro figures and leakage that do not follow the
       clock, so it could never fail, and a chip would budget 222 mW for
       four copies against 214.6 mW.
     - medium
     - The goal is 53.6 mW: 17.1 mW plus 32.9 mW of switching times
       1,250/1,125.
     - ``make power_grades``: both grades' power by kind, with the
       switching kinds scaling by 1.111 and the fixed figures and
       leakage staying (``runs/grades.rst``)
   * - G3
     - The metal-only ECO flow taps only nets with about 30 ps of setup
       slack at SS and cannot resize, and the dry run's 20 um branch cost
       36 ps. Repair that stops once 800 ps is met leaves the lanes and
       the arbiter, where the spare groups are densest, between 0 and
       about +16 ps.
     - medium
     - Repair after the tree keeps a setup margin (20 ps), and the record
       counts by unit the register outputs and nets with at least 30 ps
       at SS at 800 ps; the release notes say where a metal fix is signed
       off at 1,125 MHz only.
     - ``make tap_slack_grades`` on the closing layout: every register
       output and constrained net at +34.5 ps or more
       (``runs/grades.rst``); release notes
   * - G4
     - Release 3.2's sign-off ran in the working checkout, and a
       documents commit landed in it during the run, as in sign-off 9.
     - medium
     - Every sign-off and release run runs in a clean clone at one
       commit, with a build folder of its own, and the record names that
       commit.
     - Release 3.3's recorded sign-off runs and release runs, each in a
       clone of its own (``runs/release_7.rst``)
   * - G5
     - Release 3.2's RTL synthesized to 988 fewer cells than release
       3.1's at the same settings, and the record left it unexplained.
     - low
     - The cells are counted by unit for release 3.1's RTL, release
       3.2's and release 3.3's synthesis, and the difference is placed.
     - ``scripts/synth_units.py`` on the three netlists: the difference
       lies in the FFT engines, the registration unit, the lanes and the
       window, none of which the patch touches, with every unit's
       registers equal; two edits of release 3.1's RTL that change no
       logic synthesize to its count again (``runs/grades.rst``)
   * - G6
     - ``make signoff`` from a clean checkout of ``490b84a``, alone on the
       machine, ran in 150 minutes with release 3.2 in it, not the 200
       planned, so the plan for release 3.3's place in the chains rested
       on a wrong figure.
     - low
     - Release 3.3's steps are placed from their measured times; a whole
       run closes the item.
     - The chains in the root Makefile; a whole ``make signoff`` with
       release 3.3 is open (README)
