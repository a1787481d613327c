Release 3.5: pairing that follows the coordinate stream
=======================================================

Release 3.4 repaired two cases of the abandoned-image fault, but its
coordinate input still kept a verdict and a readiness per image number and
tied them to the loader's and the window's events. Three more cases failed
on release 3.4 at both grades and at four and three lanes, and one of them,
and a fourth found here, on every release before it. Release 3.5 replaces
the pairing rule and is laid out once more with release 3.3's floorplan and
settings, and signed off at both grades. Figures that touch the SRAMs, and
all power and IR figures, rest on the SRAMs' typical-only views and are
estimates.

Cases and cause
---------------

- A whole image, three abandoned on pixel beats 0 to 16, each with one
  empty coordinate beat, then a whole image with the first one's number,
  its coordinates held until the loader waits at its pixel beat 16 for the
  first one's half. Release 3.4 took the last image's beats as ready while
  the half still held the first image, so they would have been sampled
  with its pixels (the bench stops at the third beat taken before the last
  pixel). Release 3.3 stopped (traffic stuck).
- Sixteen abandoned images, four of each number, then two whole ones, the
  stream held until the loader started the first whole one. Release 3.4
  counts 3 abandoned images per number at most, so the fourth of a number
  was sampled with the whole image's pixels; release 3.3 samples them too.
- An image whose only coordinate beat is lost west of the copy, abandoned
  here, then six images, the first of which has also lost its first beat.
  Release 3.4 kept the lost image's count for its number, and the image
  four after it was taken with no wait for its pixels, its beats
  forwarded before the loader had them. Release 3.3 passes.
- The same with the lost image whole and loaded: it kept its half on every
  release, the image two after it waited at pixel beat 16 for that half,
  and the copy stopped.
- Three images lost in a row, each abandoned or whole at random, then
  whole images, the first with the number of the last image before the
  loss: release 3.4 took that image's beats before its pixels, release 3.3
  stopped.

The cause is one: the input never knew which of the loader's images the
stream had reached, so a coordinate image could pair with an older or a
newer image of its number, and an image that the stream passed was never
retired. Counting verdicts per number cannot mend that; an identity for
each image on both sides can.

Fix
---

``eco/grades/pairing.patch`` now gives every image that the loader starts
an 8-bit index whose low two bits are its number, the first index after the
image before with those bits, and every coordinate image an index in the
same way from the coordinate image before it. Numbers count up by one on
both streams and at most three images in a row can be lost, so the two
indexes agree. A coordinate image waits while its index is not started or
is loading, is sampled once the half holding that index has its offset,
and is skipped otherwise. A loaded half that was never paired is freed,
with the skipped bit, once the head shows or the input has taken a later
index. Offsets are kept per half. So that indexes never wrap past each
other, the loader starts no image while 64 started images follow the last
coordinate image taken (new port ``image_room``, a template beat held in
the loader's buffer). The index state is 53 flops; the verdicts for the
four numbers come from registers, as before, and the head's number selects
one.

The bench's pairing model now pairs each coordinate image with the image
its beats were built for and drops the older unpaired images, expecting the
skipped bit for a whole one. Six cases were added to the pairing run, also
runnable alone (``+test=pairing_stream +stream_case=N``). A seventh, the
loader's hold-back, first failed on the new RTL: it checked the bench's own
"started" flag, which is set when the first template beat is taken, while
the loader holds that beat until it starts the image. The check now allows
two beats of the held image, and the interface says so.

Each case alone, first failure, the same at 800 and 888.88 ps and at four
and three lanes (``make grades_bench_lanes3`` builds the three-lane copy):

::

   case                         release 3.3               release 3.4               release 3.5
   1 after three abandoned      traffic stuck             beats before pixels       PASS
   2 sixteen abandoned          intensity, none due       intensity, none due       PASS
   3 lost, abandoned            PASS                      image 8 beats early       PASS
   4 lost, loaded               traffic stuck             traffic stuck             PASS
   5 three lost in a row        traffic stuck             image 8 beats early       PASS
   6 loader 64 ahead            no hold, intensity        no hold, traffic stuck    PASS

The whole pairing run at 800 ps fails at cycle 15,304 without the patch
(release 3.3's input) and at cycle 43,718 with release 3.4's input planted
(``tests/faults/pairing_by_number.patch``); both are sign-off faults. All
12 of the bench's sign-off runs pass on the copy at 800 and 888.88 ps, and
the workload's figures are unchanged (1,323 cycles an image).

Layout
------

Synthesis at 800 ps, then the whole flow to GDS (``make gds_grades``). The
clean clone of each recorded run, at 4 threads, rebuilt the working tree's
DEF and netlist, made at 8 threads, byte for byte.

::

   layout                    synthesis  placement  tree    GR      final   hold FF
   release 3.4               41,809     -36.5      +33.3   +19.2   +13.9   +13.5
   first 3.5 (not kept)      42,025     -29.4      +28.7   +31.0   +29.2   +11.9
   release 3.5               42,025     -29.4      +26.5   +29.1   +30.1   +11.1

Setup and hold at SS and FF in ps, from the flow. Global routing ends with
3 gcell edges one track over, tracks free (release 3.4: 2); the router
reports no violation. By path class at the end of the flow (``make
classes_grades CLASS_STAGE=6_final CLASS_PARASITICS=extracted``) the
coordinate chain is more than 60 ps from failing, the worst class is the
registration datapath (+30.1 ps), and the result output behind
``res_ready``, release 3.4's worst at +13.9 ps, is at +35.6 ps.

The first layout's recorded run (a clean clone of ``afe63c1``, ``make
signoff_grades SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS at both grades
(1,250 MHz: setup +37.2 ps, hold +10.1 ps at FF, 51.47 mW, IR 0.47% and
0.73%), but the project's clock depth check failed:

::

   registers of clk: 8028, mean arrival 257.4
   u_bank1.u_macro/clk: arrival 245.4, 5 clock cells ahead
       clkbuf_leaf_24_clk                       BUFx12_ASAP7_75t_L     out 181.2
       u_bank1.u_clock_gate.u_icg               ICGx5_ASAP7_75t_L      out 243.2
   pass: u_bank0.u_macro/clk, -0.8 ps from the registers' mean (window 10 ps)
   FAIL: u_bank1.u_macro/clk, -11.9 ps from the registers' mean (window 10 ps)
   FAIL: u_bank2.u_macro/clk, -11.1 ps from the registers' mean (window 10 ps)
   FAIL: u_bank3.u_macro/clk, -11.9 ps from the registers' mean (window 10 ps)

The gates of banks 1 to 3 hang on a leaf whose output arrives 6.5 ps
before that of bank 0's and the registration buffers' leaf. Swapping each
gate's master on the tree's database with placement parasitics gave, at
the macro pin at SS, +3.4 ps from ICGx5 to ICGx4 and +8 ps more to ICGx3
(slew 81 ps, table 227 ps), while ICGx2 added 19 ps more at 119 ps of
slew. Release 3.2's rule sizes four named gates up to ICGx5 after the tree;
``flow/power_post_cts.tcl`` now also sizes a named list down
(``CIE_SRAM_GATE_EARLY``), and release 3.5 names banks 1 to 3 with ICGx3
and drops bank 1 from the ICGx5 list. Placement is unchanged; from the
tree on the layout is new.

::

   SRAM pin offset from the registers' mean   first 3.5 (clock depth)   release 3.5
   bank 0 (ICGx5)                              -0.8                      -1.5
   bank 1 (ICGx5, then ICGx3)                 -11.9                      -1.1
   bank 2 (ICGx4, then ICGx3)                 -11.1                      -3.3
   bank 3 (ICGx4, then ICGx3)                 -11.9                      -4.0
   registration buffers                       -2.7 .. -0.3               -3.4 .. -0.4

In ps at SS with the flow's parasitics. On ``make check_clock_tree``'s
reading the pins lie at -0.4 to +2.0 ps at SS and -6.6 to +1.3 ps at FF.

Recorded sign-off
-----------------

``make signoff_grades_run SIGNOFF_FLAGS=--record`` in a clean clone of
``797ef3f`` with a build folder of its own rebuilt the layout from the
checkout and signed it off at both grades (7 jobs); ``make
project_checks_grades`` ran in the same clone beside it once the views
were built. No commit landed in the clone during the runs; the figures
were committed in ``5228a79``.

::

   SIGNOFF PASS cie_grades_1250: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cie_grades_1125: 30 passed; not applicable: frozen, antenna, levels, record

   figure                 3.4, 1,250   3.5, 1,250   3.4, 1,125   3.5, 1,125
   setup at SS, ps          +23.1        +35.0        +112.0       +123.9
   hold at FF, ps           +13.3        +11.2        +13.3        +11.2
   hold at SS, ps           +31.8        +31.7
   power at TT, mW          52.24        51.37        48.73        47.94
   IR drop VDD / VSS, %   0.56 / 0.53  0.50 / 0.72  0.51 / 0.48  0.45 / 0.65
   synthesized cells        41,801       42,017
   registers                              8,185
   timed endpoints          43,343       43,129
   excepted endpoints       17,106       17,022

The worst hold path at FF runs between two lane registers (to
``u_sampling.g_lane[1].u_lane.read_index[2]``), where release 3.4's ended
at an SRAM data pin. The VSS drop at 1,250 MHz rose from 0.53% to 0.72%: its
worst node is a clock leaf buffer at the north end of the channel between
banks 0 and 1 (56.8, 118.3 um), where release 3.4 had none; it stays within release 3.2's 0.98%, the figure that the chip's
share was set from. At 1,250 MHz the faults check caught all five of its
run-time faults: the reset run on an unreset ``res_valid``, the bank gate
held open, and the pairing patch taken out
(``pairing_verdict_follows_loader``, pairing run, cycle 15304), release
3.4's coordinate input planted (``pairing_by_number``, pairing run, cycle
43718) and the read patch taken out (``register_read_torn``, ring run,
cycle 31198); 16 more are planted at a release only. Mutants: 30 of 30,
and 20 of 20 in control logic. Coverage 99.3% of lines and 98.3% of
branches at 800 ps, 99.1% / 98.1% at 888.88 ps.

The project checks passed, in the clone: the LEF equal to release 3.0's,
the spare check (619 planned spares in 56 groups) and its two faults, the
SRAM clock window on the clock depth reading (-4.0 to -1.1 ps at SS),
equivalence of the final netlist (EQUIVALENT), the skew runs (288 of 288)
and the array bench (9 of 9) at 800 ps and at 888.88 ps, the scan check,
the four-state reset run at both periods, the Vt check (8.3% SLVT), the
clock tree (insertion 254.6 ps, skew 29.0 ps over registers and macros at
SS, 156.0 ps counting the gates' clock pins; SRAM pins -0.4 to +2.0 ps at
SS and -6.6 to +1.3 ps at FF; pass-through 3.2 ps), the pin order, the
floorplan (utilization 73.3% over the L), model check A (0 faults on 618
arcs at SS, TT and FF, 718 on the shift views), model check B at both
periods in both modes (hold +93.9 ps at FF), and the integration SDCs of
both grades in both modes. ``make tap_slack_grades`` finds all 8,242
register outputs and all 42,099 constrained nets with at least 30 ps at
SS at 800 ps.

Power by kind at TT on the workload (``make power_grades`` on the recorded
runs' folders), against release 3.4's and release 3.3's at 1,250 MHz:

::

   kind                 3.3 (1,250)  3.4 (1,250)  3.5 (1,250)  3.5 (1,125)
   macro clock pins         14.035       14.035       14.035       12.621
   macro data pins           0.540        0.448        0.378        0.339
   clock tree buffers        3.303        3.953        3.554        3.202
   clock gates               0.205        0.205        0.208        0.187
   register clock pins       4.527        4.556        4.513        4.066
   register other pins       3.229        3.267        3.217        2.896
   hold buffers              0.806        0.689        0.911        0.820
   spare cells               0.086        0.083        0.086        0.078
   combinational logic       7.580        7.882        7.364        6.626
   leakage and fixed        18.122       18.123       18.107       18.107
   total                    51.433       52.243       51.373       47.942

Release 3.5 draws 0.87 mW less than release 3.4 at 1,250 MHz and 0.79 mW
less at 1,125 MHz, and 0.06 mW less than release 3.3 at either grade. Its
tree has 575 clock buffers and inverters (release 3.4: 542, release 3.3:
519), which draw 0.25 mW more than release 3.3's; release 3.4's 0.65 mW
rise over release 3.3 in the same kind, whose cause was not found, has
not come back. The 2,491 hold buffers draw 0.22 mW more than release
3.4's 2,656; which of them toggle in the workload was not read.

Idle power (``make idle_power_grades`` with each run's TT SPEF):

::

   grade        instances   with fixed figures   four copies
   1,125 MHz      5.85 mW        21.85 mW          87.41 mW   (3.4: 89.12)
   1,250 MHz      6.37 mW        22.37 mW          89.50 mW   (3.4: 91.39)

Continuous integration
----------------------

``.ci/run`` in a clean clone with an empty HOME and an empty build folder
passed at ``afe63c1`` in 34 minutes, beside the first layout's recorded
run, and at ``5228a79`` in 35 minutes, beside the 1,250 MHz release run;
later commits change records and documents only. It runs the pairing
and ring runs and the pairing run on the three-lane copy (``make
grades_bench_repairs``: 2 of 2 and 1 of 1 PASS) and release 3.5's flow
through placement with its equivalence (EQUIVALENT).
