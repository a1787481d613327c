Release 3.5 bench: an image whose offset is still measured when the image two after it arrives
==============================================================================================

A one-line fault passed every CI run at commit ``badcd0a``: the
registration unit's template buffer flags (``template_free``) with their
reset condition inverted in ``rtl/cie_registration.sv``, so that both
flags read 1 from the first cycle after reset on. The loader then starts
an image as soon as its first template beat arrives, also while the image
two before it, which has the same number bit and so the same template
buffer and configuration slot, is still registering. That start captures
the configuration in force into the slot, and the earlier image's offset,
taken at the end of its fit, uses it. No run changed the configuration
between two such images, and the workload scene's four images share one
template, so the early start changed no output.

Case
----

The pairing run's seventh stream case (``+test=pairing_stream
+stream_case=7``, "offset pending"): a whole image with registration on,
paused at pixel beat 64, before its patch rows, while OFFSET_OVERRIDE is
written with (150, -150) and CONTROL with registration off; an image
abandoned on its template beat 1, which carries the image number before;
and a whole image with the first one's number bit. Ten clusters for each
whole image, one empty coordinate beat for the abandoned one. The first
image started under the old configuration and must keep its measured
offset throughout (interface, "Registers"); the third takes the override.
No intensity of the first image may leave before the third image's first
beat is taken, or the case has not met the image it was built for. The
case restores the configuration that it found.

Runs
----

Simulator runs of seed 1 on release 3.5's copy (``make grades_src`` at
commit ``7663b50``) and on scratch copies of it, with the fault planted by
replacing ``if (!rst_n) begin`` by ``if (!(!rst_n)) begin`` on line 134 of
``rtl/cie_registration.sv`` and, for three lanes, ``LANES`` set to 3 in
``rtl/cie.sv``:

::

   copy                 period     case 7 alone                         pairing run
   release 3.5, 4 lanes 800 ps     PASS (beat 2 after 258 cycles)       PASS
   release 3.5, 4 lanes 888.88 ps  PASS (258)                           PASS
   release 3.5, 3 lanes 800 ps     PASS (258)                           PASS
   release 3.5, 3 lanes 888.88 ps  PASS (258)                           PASS
   fault, 4 lanes       800 ps     FAIL cycle 5,812 (beat 2 after 4)    FAIL cycle 126,899
   fault, 4 lanes       888.88 ps  FAIL cycle 5,379 (4)                 FAIL cycle 124,568
   fault, 3 lanes       800 ps     FAIL cycle 5,812 (4)                 FAIL cycle 126,912
   fault, 3 lanes       888.88 ps  FAIL cycle 5,379 (4)                 FAIL cycle 124,580

Each failing run reports 10 errors, all on the first image's
intensities (for example "image 0 intensity: seen 8140 (1fcc), expected
8743"): its offset took the override. "Beat 2 after" is the number of cycles between
the third image's first beat and its third beat taken; release 3.5's
loader holds the image with two beats taken until the first image's
offset is known. With the configuration writes taken out of the case, the
fault passes it (888.88 ps, four lanes), so the case sees the early start
through the configuration alone.

``make grades_bench_repairs`` on a clone of ``7663b50`` with the fault in
``rtl/``: the pairing run fails (cycle 124,568) and make stops, so CI
fails; with release 3.5's earlier bench patch the same clone passes all
three runs. On release 3.5's copy, ``make grades_bench`` passes 12 of 12
runs at 888.88 ps, and the sign-off command's bench, coverage and mutant
checks on the 1,250 MHz configuration (``--only
lock,design,bench,coverage,mutants``, 8 minutes):

::

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed, 252 s
   PASS  coverage     lines 99.299 % (1133 of 1141), branches 98.319 % (468 of 476)
   PASS  mutants      all 30 of 30 caught, control 20 of 20 caught
   figures: bench_image_cycles=1323 bench_latency_cycles=13

Not run: the whole sign-off of either grade with the new bench (no RTL or
layout changed), and the case on the benches of releases 1.0 to 3.2,
whose bench files stay as released; the fault is in the RTL that every
release shares, and CI catches it through release 3.5's copy.
