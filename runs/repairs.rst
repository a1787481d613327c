Release 3.4: three repairs of release 3.3
=========================================

Release 3.3 carried two RTL faults, which every earlier release carries
too, and one in its constraints. Release 3.4 is release 3.3 with all three
repaired, laid out once more with release 3.3's floorplan and settings,
and signed off at both grades. Figures at SS and FF that touch the SRAMs,
and all power and IR figures, rest on the SRAMs' typical-only views and
are estimates.

Pairing after an abandoned image
--------------------------------

``cie_coord_in`` decided whether the image at the head of the west skid
buffer is sampled from a flag per image number, ``abandoned``, which the
loader's ``image_abandon`` set and the loader's ``image_start`` of the
same number cleared. Its lifetime followed the loader's images, not the
coordinate stream's:

- An image abandoned at pixel beat 700, then four whole images, each sent
  once the one before had ended, with its template and first coordinate
  beat together. The first beat of image n+4 reached the head one cycle
  before the loader's ``image_start`` cleared the flag, so image n+4 was
  forwarded unsampled, its half stayed loaded, and the loader waited at
  pixel beat 16 of image n+6 for good.
- Images 0 to 3 abandoned before their coordinates came, then image 4 with
  image 0's number. Image 4's ``image_start`` cleared image 0's flag, so
  image 0's coordinates waited for image 4 and were sampled with its
  pixels.

The first repair kept one flag per number, cleared by the first beat of a
coordinate image of that number, with a bit that ordered it against the
image loaded for the number. It was replaced before any layout was
signed off, because two abandoned images of one number ahead of the
stream (the loader eight images ahead) would have needed two flags. The
copy now counts, per number, the abandoned images whose coordinates it has
not reached: those older than the image loaded for the number (or all, when
none is loaded), and those abandoned after it, up to 3 each. The first beat
of an image takes one from the older count and is skipped; the loaded
image's release turns the newer count into the older one.

A third case, written to reach the newer count, found the same cause once
more. Two whole images, then three abandoned at pixel beat 5, the last
with the first image's number, before any coordinate came: the last one's
``image_start`` cleared ``offset_known`` of its number while the first
image, loaded with its offset known, still waited for its coordinates, so
it never became ready and the run stopped (``traffic stuck``, 23
coordinate beats and 4 results outstanding). The offset now stays known
until the loaded image's half is released, and the start of an image
clears it only when no image of its number is loaded. Debug prints on that
run showed the order that the counts must handle:

::

   16,113 ns  image_start 2     (the loaded image of number 2 still waits)
   16,322 ns  image_abandon 2   older 05 newer 10 (number 2 counted as newer)
   16,351 ns  first beat of number 2 sampled
   16,364 ns  half release of number 2, newer count becomes older
   16,367 ns  first beat of number 2 again: skipped

Torn register reads
-------------------

``cie_ring_node`` formed each data byte of a read from ``status_shadow`` as
the byte went out, and the status handshake could reload the shadow
between two bytes of one frame: a LAST_OFFSET read returned 0x81E3_0000,
x from the reset value with y, number and valid from the new snapshot.
The upper three bytes are now held from the cycle of the first data byte
(24 flops, ``read_held``), for every register.

The cases
---------

``eco/grades/bench.patch`` adds the three pairing cases and the ring
run's snapshot check (verification notes, "Release 3.4: repairs"). At 800
ps, seed 1, the simulator:

::

   copy                        pairing                          ring
   release 3.4                 PASS                             PASS
   without pairing.patch       FAIL cycle 15304: result beat    PASS
                               carries intensity 7278, none
                               expected
   without register_read.patch PASS                             FAIL cycle 31198: LAST_OFFSET
                                                                read 90000000, none of the
                                                                core's snapshots since the last
                                                                read (00000000, 904b0020)

On release 3.3's RTL the first pairing case stops the run. Alone, in
scratch copies without the cases before them: the second case failed with
``image 9: more than two coordinate beats taken before its last pixel
beat`` and then ``traffic stuck``, 11 results outstanding (at 800 ps and
888.88 ps); the third with ``image 5 intensity: seen 11869, expected
7278``. The ring run's STATUS check failed on release 3.3's RTL too, for
example ``STATUS read 00000010, which is none of the core's snapshots
since the last read (00000110, 00000000)``; in Verilator, seeds 2 to 11
each caught a STATUS and at least one LAST_OFFSET tear there. All 12 runs
pass on release 3.4's copy at 888.88 ps (``make grades_bench``) and the
pairing run at seeds 2 and 3. The two runs grew by about half in
simulated time (ring 27,192 to 41,555 cycles at 800 ps, pairing 39,367
to 58,367 before the third case).

The scan enable in no mode
--------------------------

Release 3.3's functional mode held ``scan_en`` at 0 and its shift mode at
1, so sign-off timed no path from it, and the flow's functional SDC cut
its setup with a reason that named a shift-mode check that did not exist.
Its Liberty views had no arc on ``scan_en``, and both grades' integration
SDCs held it constant. Release 3.4's shift SDC
(``constraints/cie_grades/cie_shift.sdc``) leaves it free, with the shift
budget (40% of 10 ns outside) at both clocks; the shift views and the
integration files follow. On release 3.4's layout, read with OpenSTA on the
recorded 1,250 MHz run's netlist, SPEF and shift SDC (``report_checks
-from scan_en``), every path from ``scan_en`` meets the shift period:

::

   scan_en at 10 ns              SS          FF          worst endpoint
   setup, to a scan output       +1,284.6    +1,614.0    scan_out[15], through its gate
   setup, to a register          +5,289.9    +5,626.0    u_registration.u_engine_a SE pins
   hold, clk registers           +124.7      +57.7       u_loader.load_write_data[111]/SE (FF)
   hold, ring_clk registers      +208.0      +110.7      u_ring_node.u_seen_sync.stage2/SE (FF)

On the second layout below the same reading gave +1,234.1 ps of setup at
SS and +58.4 ps of hold at FF. The trial sign-off at 1,250 MHz on that
layout failed
``crossings``: in shift mode the reset pins now reach their synchronizers,
and the reset's entry named ``func`` alone. Both configurations list them
for shift mode too. The shift view check refused the views' new
combinational arcs from ``scan_en`` to the scan outputs; it now times
every input-to-output path on a row of its own (``scan_en->scan_out[i]``,
within 0.61 ps of the layout at SS), and takes those paths off the other
rows. The integration check compares register paths only, since the
block's file reads an input-to-output path one clock arrival (255 ps)
worse than the integration file. Sign-off plants a view whose path from
``scan_en`` to ``scan_out[3]`` reads 100 ps early; the check failed on it
(through_min off by -78.4 ps).

Layout
------

Synthesis at 800 ps and the whole flow to GDS at 8 threads, about 2.5
minutes each. The clean clone of the recorded runs rebuilt the same DEF
and netlist byte for byte.

::

   layout                          synthesis  placement  tree    GR      final   hold FF
   release 3.3 (sign-off run 9)    41,900                                +38.5*  +12.7*
   first repair (not kept)         41,252                                +29.1
   counts, before offset fix       41,925     -71.1      +33.6   +29.8   +29.1   +13.7
   release 3.4                     41,809     -36.5      +33.3   +19.2   +13.9   +13.5

Setup and hold at SS and FF in ps, from the flow except where marked * (sign-off).
The trial sign-off on the second layout gave setup +37.0 ps, hold +13.1 ps
and 52.23 mW.

Release 3.4's worst class at the end of the flow, with extracted
parasitics (``make classes_grades CLASS_STAGE=6_final
CLASS_PARASITICS=extracted``), is the result queue behind ``res_ready``
(+13.9 ps): from the 440 ps input budget through four gates and a hold
buffer (41 ps) into ``u_result_out.queue_data[77]``, whose clock arrives
38 ps before the mean. Every other class keeps +30.2 ps or more (FFT
engines +30.2, lanes +31.8, window +32.4, coordinate chain +34.1, now
ending at the new counts, registration +34.6, grant loop +40.1, loader
+40.3, clock gate enables +46.4; SRAM gate enables above +60, bank gates'
lane-request paths at +385.4 ps or more). ``make tap_slack_grades``: 8,283
of 8,284 register outputs and 41,915 of 42,040 constrained nets have at
least 30 ps at SS; of the 125 nets without it, 118 are in the result
output, where 93.4% keep it.

Recorded sign-off
-----------------

``make signoff_grades PD_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in a clean clone of ``9b18a6d`` with a build folder of its own rebuilt the
layout from the checkout and signed it off at both grades, then ran the
project checks. No commit landed in the clone during the run; the figures
were committed in ``4301ca7``.

::

   SIGNOFF PASS cie_grades_1250: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cie_grades_1125: 30 passed; not applicable: frozen, antenna, levels, record

   figure                 3.3, 1,250   3.4, 1,250   3.3, 1,125   3.4, 1,125
   setup at SS, ps          +38.5        +23.1        +127.3       +112.0
   hold at FF, ps           +12.7        +13.3        +12.7        +13.3
   hold at SS, ps           +36.2        +31.8
   power at TT, mW          51.43        52.24        48.00        48.73
   IR drop VDD / VSS, %   0.66 / 0.64  0.56 / 0.53  0.60 / 0.58
   synthesized cells        41,900       41,801
   timed endpoints          33,912       43,343
   excepted endpoints          252       17,106

The worst setup path at 800 ps is the flow's: ``res_ready`` into the
result queue. The hold figure at FF ends at an SRAM data pin, as release
3.3's did, and rests on the typical-only views. Timed endpoints rise by the
shift mode's paths from ``scan_en``; those launched against the other
clock fall under the crossings' bounds, which is the rise in excepted
endpoints, and one exception fewer is the shift mode's case analysis. At
1,250 MHz the faults check caught all four of its run-time faults: the
reset run on an unreset ``res_valid``, the bank gate held open, and each
RTL patch taken out (``pairing_verdict_follows_loader`` caught by the
pairing run at cycle 15304, ``register_read_torn`` by the ring run at
cycle 31198); 16 more are planted at a release only. Mutants: 30 of 30,
and 19 of 20 in control logic: the survivor held the loader's
``image_start`` at 1 in the new condition that clears ``offset_known``.
The bench had no image whose registration ended before its last pixel was
written; a fourth pairing case now pauses the pixel part after the patch
rows for 1,500 cycles, and the mutant, planted by hand, stops it (commit
``b2a9536``, after this run). Coverage 99.3% of lines and 98.3% of
branches.

The project checks after both runs passed, in the clone: the LEF equal to
release 3.0's, the spare check (597 planned spares in 54 groups) and its
two faults, equivalence of the final netlist (EQUIVALENT), the skew runs
(288 of 288) and the array bench (9 of 9) at 800 ps and at 888.88 ps, the
scan check, the four-state reset run at both periods, the Vt check (11.7%
SLVT, flops and clock cells LVT), the clock tree (insertion 244.0 ps,
skew 20.0 ps over registers and macros at SS, 152.6 ps counting the gates'
clock pins; SRAM pins -3.5 to +6.1 ps at SS and -4.9 to +2.7 ps at FF of
the registers' mean; pass-through 1.7 ps), the pin order, the floorplan
(utilization 73.5% over the L), model check A (0 of 618 arcs off at SS,
TT and FF) and on the shift views (0 of 718, with the ``scan_en`` rows),
model check B at both periods in both modes (hold +89.9 ps at FF), and
the integration SDCs of both grades in both modes.

Power by kind at TT on the workload (``make power_breakdown`` on each run's
folder), against release 3.3's:

::

   kind                 3.3 (1,250)  3.4 (1,250)  3.3 (1,125)  3.4 (1,125)
   macro clock pins         14.035       14.035       12.621       12.621
   macro data pins           0.540        0.448        0.485        0.403
   clock tree buffers        3.303        3.953        2.975        3.562
   clock gates               0.205        0.205        0.184        0.185
   register clock pins       4.527        4.556        4.078        4.105
   register other pins       3.229        3.267        2.906        2.941
   hold buffers              0.806        0.689        0.726        0.620
   spare cells               0.086        0.083        0.078        0.075
   combinational logic       7.580        7.882        6.820        7.092
   leakage and fixed        18.122       18.123       18.122       18.123
   total                    51.433       52.243       47.996       48.727

Release 3.4 draws 0.81 mW more at 1,250 MHz and 0.73 mW more at 1,125
MHz, most of it in the clock tree buffers (+0.65 and +0.59 mW), and both
grades keep their goals (53.6 and 50 mW) by 1.36 and 1.27 mW. The tree
has 542 clock buffers against release 3.3's 519 (the tree builder's log:
527 against 509 on ``clk``, 392 leaf buffers against 422, 18,699 um of
wire against 19,098), so the count does not explain the 20% rise; the
idle runs put it in the clock group's internal power (0.90 mW in release
3.3's layout, 1.56 mW in release 3.4's, with the flow's SPEF of each).
Its cause was not found. Idle power (``make idle_power`` with the settings
of ``make idle_power_grades`` and each run's TT SPEF):

::

   grade        instances   with fixed figures   four copies
   1,125 MHz      6.28 mW        22.28 mW          89.12 mW   (3.3: 86.39)
   1,250 MHz      6.85 mW        22.85 mW          91.39 mW   (3.3: 88.37)

Continuous integration
----------------------

``.ci/run`` in a clean clone of ``4301ca7`` with no HOME and an empty build
folder passed in 28.8 minutes, sharing the machine with the release run at
1,250 MHz (release 3.3's CI: 21.9 minutes alone). It adds release 3.4's
pairing and ring runs (``make grades_bench_repairs``, both PASS) to ``make
ci_grades``.
