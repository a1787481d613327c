Registration range of the model
===============================

We measured with the bit-exact model over which shifts and spot levels the
registration is right, and traced the dim image shifted by (-0.5, -4) that
the model's checks list as a known miss. The range now stands in the
specification, section "Registration range".

.. code-block:: sh

   python3 model/registration_range.py            # 44 s, 4 processes
   python3 model/registration_range.py --trace    # the dim 4-pixel image
   python3 model/registration_range.py --model COPY   # a modified model

Each of 32 scenes has 2,048 spots of sigma 0.8 pixel, as in the vectors,
and is shifted in steps of a quarter pixel of its larger shift component,
from 0 to 7 3/4 and then 7 31/32 pixels. Each step has twelve shifts: both
signs on each axis, the four diagonals and four with a random fraction on
the other axis, so a step holds 384 cases. A case is right within half a
pixel when both axes of the offset are within 16/32 of the true shift, the
tolerance of ``test_model.py``, and within one pixel when the true peak was
found. The spot level over the background runs from 50 to 51,200 counts
at backgrounds of 200, 1,501 and 3,000, plus the dim, workload and bright
levels of the vectors.

The script runs the model's own ``fft16``, ``template_product``,
``template_spectrum``, ``find_peak``, ``subpixel`` and ``clamp_offset`` on
stacks of images. Three cases of every scene and level also go through
``register()`` and must agree. The images come from the same operations
in the same order as ``gen_cases.render``, and one image and the template
of every scene are compared with it.

Results
-------

.. list-table:: Largest shift right in every case, pixels (background 200)
   :header-rows: 1

   * - Spots above background
     - Within 1/2 pixel
     - Within 1 pixel
     - Saturated product bins (mean of 256)
   * - 50, 100
     - none
     - none
     - 0
   * - 200 (dim)
     - 1.25
     - 2.5
     - 0
   * - 400
     - 1.25
     - 3.25
     - 0.3
   * - 800
     - 1.25
     - 3.25
     - 4.1
   * - 1,600
     - 2.25
     - 3.25
     - 13.0
   * - 3,200
     - 2.25
     - 3.25
     - 28.9
   * - 6,400
     - 3.25
     - 3.25
     - 49.3
   * - 12,800
     - 0.5
     - 3.25
     - 73.4
   * - 25,600
     - 0.5
     - 3.25
     - 99.7
   * - 51,200
     - 0.5
     - 3.25
     - 130.1
   * - 38,500 (workload, background 1,500)
     - 0.5
     - 2.5
     - 113.9
   * - 57,000 (bright, background 3,000)
     - 0.5
     - 2.25
     - 131.9

Backgrounds of 200 and 3,000 give identical results, because an even
background only moves the DC bin. At 1,501 the halving of odd pixels on
entry moves some figures by a quarter pixel (dim 1 (2.5), 800 counts
1.5 (3.25)). With exact arithmetic for the transforms and the product
(``--model`` with a double-precision copy, below), every level gives
1.25 (3.75).

.. list-table:: Cases beyond half a pixel / beyond one pixel, of 384
   :header-rows: 1

   * - Shift (pixels)
     - 1.5
     - 2.75
     - 3.5
     - 4
     - 4.5
   * - dim, model
     - 5 / 0
     - 16 / 1
     - 26 / 3
     - 44 / 10
     - 63 / 14
   * - bright, model
     - 0 / 0
     - 3 / 1
     - 8 / 7
     - 8 / 7
     - 25 / 20
   * - dim, exact arithmetic
     - 1 / 0
     - 3 / 0
     - 6 / 0
     - 5 / 2
     - 14 / 6

Even exact arithmetic loses a few cases from 1.5 pixels on, by the
parabolic fit, and the peak from 4 pixels on. That is the 16x16 patch: at a
shift d only (16 - d) / 16 of each axis overlaps the template, and the
rest of the dense spot field correlates as noise. Positive shifts beyond
7.5 pixels land nearer index 8, which reads as -8, so the last two steps
miss in most cases at every level.

The "every case" figures are tail figures and depend on the sample. With 8
scenes the same run gave dim 1.25 (3) and bright 0.75 (3.25). We state
the 32-scene figures.

The dim 4-pixel miss
--------------------

.. code-block:: text

   dim image shifted by (-0.5, -4.0), seed 21: offset (170, 236), peak (y, x) (7, 5)
   image patch: standard deviation 27.0 counts
   image spectrum F: largest AC component 4, 182 of 255 AC bins zero, AC rms 0.85 exact, rounding error rms 0.49
   template before normalization: largest AC component 4, 187 of 255 AC bins zero, after: largest component 8192
   product: largest |q| 32768, rhe(q, 2) exact True, 0 bins saturated, 47 bins nonzero
   surface: peak 157 at (7, 5), margin 0.98, largest rounding error of the inverse 1.42, exact inverse of the same product peaks at (7, 5)
   exact product and inverse, margin = best within one pixel of the shift / best elsewhere
     exact F, exact T: peak (12, 0), margin 1.76
     model F, exact T: peak (12, 0), margin 1.51
     exact F, model T: peak (12, 15), margin 1.18
     model F, model T: peak (7, 5), margin 0.98

The true peak is lost before the product. The patch varies by 27 counts,
and the halving on entry and the eight halvings of the forward transform
scale it by 1/512, so the AC bins are 0.85 LSB rms with a rounding error of
0.49 LSB rms, and 182 of 255 are zero. The host forms the template in the
same arithmetic, so the template has the same two to three bits, and the
normalization multiplies them by 2,048 without adding any. Every product is
then a multiple of 2,048, so the window rhe(q, 2) is exact and nothing
saturates. The inverse transform rounds by at most 1.42 LSB against a peak
of 157, and the exact inverse of the same product peaks at the same wrong
place. With both spectra exact, the true peak leads by a factor of 1.76.
Quantizing the image spectrum alone leaves 1.51, quantizing the template
alone leaves 1.18, and both together give 0.98, so the wrong peak wins.

The shift of 4 pixels is itself at the edge. Exact arithmetic loses the
peak in 2 of 384 cases there, and the dim model in 10.

Changes within the fixed formats
--------------------------------

None of these changes the formats: FFT data stays 16-bit with the pixel
halving and one half a stage, and every multiply keeps 16 bits rounded half
to even. We measured each with a modified copy of ``cie_model.py`` in the
build folder (``--model``). The model and the RTL are unchanged.

.. code-block:: sh

   python3 model/registration_range.py --model build/fix/host_template.py
   python3 model/registration_range.py --model build/fix/window_5.py
   python3 model/registration_range.py --model build/fix/host_window_5.py
   python3 model/registration_range.py --model build/fix/block_window.py
   python3 model/registration_range.py --model build/fix/float_ideal.py
   python3 model/registration_range.py --trace --model build/fix/host_template.py

- Host template in double precision. The host takes the exact DFT of the
  halved template patch, divided by 256, clears DC, multiplies by the
  largest power of two that keeps every component within 16,383, and rounds
  half to even. The bus words and the RTL stay as they are. The model's
  ``template_spectrum``, the sentence "in exactly the arithmetic above" of
  the specification and all vector files would change, and the listed
  dim miss would then pass (6/32 off) and have to become a normal check.
- Product window rhe(q, 5) instead of rhe(q, 2), with the same saturation.
  For dim images nothing is lost, because the products are multiples of
  2,048. Fewer bins saturate (38 on average for workload and 52 for
  bright images, against 114 and 132). The rounding shift in the
  registration unit, the product check in ``test_model.py`` and all
  vectors would change.
- A window chosen per image, the smallest shift of at least 2 at which no
  product saturates. It needs the largest product before the first one
  enters the inverse transform, so the whole forward spectrum must be held
  or formed twice, which costs a buffer or, we estimate, about 256 cycles
  of R. We did not size this in the RTL.

.. list-table:: Largest shift right in every case, within 1/2 (1) pixel, 32 scenes
   :header-rows: 1

   * - Model
     - Dim
     - Workload
     - Bright
     - Dim at 4 pixels, of 384
     - Dim (-0.5, -4) of the checks
   * - as specified
     - 1.25 (2.5)
     - 0.5 (2.5)
     - 0.5 (2.25)
     - 44 / 10
     - (170, 236), wrong peak
   * - host template
     - 1.25 (3)
     - 0.5 (2.5)
     - 0.5 (2.25)
     - 19 / 3
     - (-10, -127)
   * - window rhe(q, 5)
     - 1.25 (2.5)
     - 2.25 (3.25)
     - 2.25 (3.25)
     - 35 / 7
     - (170, 235), wrong peak
   * - host template and rhe(q, 5)
     - 1.25 (3)
     - 2.25 (3.25)
     - 2.25 (3.25)
     - 19 / 4
     - (-10, -127)
   * - window per image
     - 1.25 (2.5)
     - 1.25 (3.75)
     - 1.25 (3.75)
     - 44 / 10
     - (170, 236), wrong peak
   * - exact arithmetic
     - 1.25 (3.75)
     - 1.25 (3.75)
     - 1.25 (3.75)
     - 5 / 2
     - (-14, -128)

The host template with rhe(q, 5) gives the most for the least: no RTL
change for the first, one constant for the second. The dim peak range
stays at 3 pixels against 3.75 in exact arithmetic, because the image's
own spectrum keeps its few bits under the fixed scaling of the forward
transform. The half-pixel figures above 1.25 pixels for rhe(q, 5) are
better than exact arithmetic, so they are partly luck of the sample.

Checks
------

``test_registration_stated_range`` in ``test_model.py`` registers the first
8 of the 32 scenes at every shift up to the stated half-pixel range (dim
1.25, workload and bright 0.5 pixel) and requires every case within 16/32.
The self-check ends ``30 passed, 0 failed`` with the dim 4-pixel check
still an expected failure. It now takes 11 to 13 s instead of 7 s on the
loaded build machine.

Each new check was seen to fail once:

- ``python3 model/test_model.py --inject "template not normalized"``
  (the template without its power-of-two scaling) fails the range check
  with ``('DIM', 40)`` and exits with 1. ``test_checks_detect_faults``
  repeats this on every run.
- A copy of the model that transforms the patch columns first makes the
  script stop with "batch registration differs from register() at shift
  [0, -144]" and exit with 1.
- Spots of sigma 0.81 in the fast renderer make it stop with "fast renderer
  differs from gen_cases.render" and exit with 1.

Not checked
-----------

- Scenes other than those of the vectors: other spot densities and sizes,
  and noise. The image differs from its template only in the spot
  amplitudes.
- The RTL, which is bit-exact with the model on the vectors but was not
  run here.
- The exact-arithmetic reference keeps the pixel halving on entry. Its
  saturated-bin counts mean nothing and are left out.
- The host template's rounding is not defined bit for bit by a
  double-precision DFT. The vectors carry the template words, so the bench
  would not depend on it.

After the change
----------------

We took the host template in double precision and the window rhe(q, 5)
into the model, the specification, the registration unit and the vectors.
The template is bit for bit that of the measured copy, and the range
run gives the measured figures at the three levels of the vectors. In the
registration unit the rounding bias of the product becomes 16 and the
window takes bits 32:5, ties still to even. The saturation at +/-23,100
is unchanged.

.. code-block:: sh

   python3 model/registration_range.py                        # after, 38 s
   python3 model/registration_range.py --model BEFORE_COPY    # before, 44 s
   python3 model/registration_range.py --trace

``BEFORE_COPY`` is the model as it was before the change, which gives the
figures of "Results" above again.

.. list-table:: Largest shift right in every case, within 1/2 (1) pixel, and saturated product bins (mean of 256), background 200
   :header-rows: 1

   * - Spots above background
     - Before
     - After
     - Saturated before
     - Saturated after
   * - 200 (dim)
     - 1.25 (2.5)
     - 1.25 (3)
     - 0
     - 0
   * - 400
     - 1.25 (3.25)
     - 1.5 (3.5)
     - 0.3
     - 0
   * - 800
     - 1.25 (3.25)
     - 1.25 (3.25)
     - 4.1
     - 0
   * - 1,600
     - 2.25 (3.25)
     - 1.25 (3.75)
     - 13.0
     - 0
   * - 3,200
     - 2.25 (3.25)
     - 1.25 (3.75)
     - 28.9
     - 0.8
   * - 6,400
     - 3.25 (3.25)
     - 1.25 (3.75)
     - 49.3
     - 4.7
   * - 12,800
     - 0.5 (3.25)
     - 2.25 (3.25)
     - 73.4
     - 14.0
   * - 25,600
     - 0.5 (3.25)
     - 2.25 (3.25)
     - 99.7
     - 29.5
   * - 51,200
     - 0.5 (3.25)
     - 2.25 (3.25)
     - 130.1
     - 50.0
   * - 38,500 (workload, background 1,500)
     - 0.5 (2.5)
     - 2.25 (3.25)
     - 113.9
     - 38.3
   * - 57,000 (bright, background 3,000)
     - 0.5 (2.25)
     - 2.25 (3.25)
     - 131.9
     - 51.7

.. list-table:: Cases beyond half a pixel / beyond one pixel, of 384, before and after
   :header-rows: 1

   * - Shift (pixels)
     - 1.5
     - 2.75
     - 3.5
     - 4
     - 4.5
   * - dim, before
     - 5 / 0
     - 16 / 1
     - 26 / 3
     - 44 / 10
     - 63 / 14
   * - dim, after
     - 4 / 0
     - 11 / 0
     - 18 / 3
     - 19 / 4
     - 38 / 13
   * - workload, before
     - 0 / 0
     - 2 / 1
     - 5 / 3
     - 7 / 6
     - 18 / 13
   * - workload, after
     - 0 / 0
     - 1 / 0
     - 2 / 1
     - 5 / 4
     - 14 / 10
   * - bright, before
     - 0 / 0
     - 3 / 1
     - 8 / 7
     - 8 / 7
     - 25 / 20
   * - bright, after
     - 0 / 0
     - 0 / 0
     - 3 / 2
     - 4 / 4
     - 13 / 10

The levels between the named ones were not measured with the modified
copies, and there the half-pixel figure fell. From 1,600 to 6,400 counts
it is now 1.25 pixels, that of exact arithmetic, lost by one case of 384
at 1.5 and at 1.75 pixels, while the peak range grew to 3.75. In both runs
the levels with 13 to 52 saturated bins on average are right within half a
pixel to 2.25 pixels or more, those with at most 5 stay at the
exact-arithmetic 1.25, and those with over 70 fall to 0.5. We did not
trace why moderate saturation helps the fit. Over all levels from 200
counts the smallest half-pixel figure rose from 0.5 to 1.25 pixels.

The traced dim image now finds the true peak:

.. code-block:: text

   dim image shifted by (-0.5, -4.0), seed 21: offset (-10, -127), peak (y, x) (12, 0)
   template T: largest AC component 13629, 0 of 255 AC bins zero
   product: largest |q| 54516, rhe(q, 5) exact False, 0 bins saturated, 73 bins nonzero
   surface: peak 47 at (12, 0), margin 1.52, largest rounding error of the inverse 1.36, exact inverse of the same product peaks at (12, 0)

The offset is 6/32 pixel from the true shift, so its check in
``test_model.py`` is now a normal check. The stated range there is dim
1.25, workload and bright 2.25 pixels, and the window check uses fixed
values with ties. ``python3 model/test_model.py`` ends
``31 passed, 0 failed`` in 11 s.

``python3 model/gen_cases.py`` rewrote 24 of the 50 files in
``tests/cases``. Only template beats changed in the image files, together
with the offsets and intensities of the registered images. The coordinate
files are unchanged, apart from the conflict-free stream, whose clusters
are placed from the measured offset. The flat-image scene changed only in
its spot template, and the override scene only in its measured offset.
``python3 model/gen_arbitration.py`` rewrote its two files unchanged,
since that test runs without registration. The largest error against the
true shift over the scenes that are not clamped fell from 12/32 to 10/32
pixel, and the sum from 107 to 78.

.. list-table:: Benches before and after
   :header-rows: 1

   * - Run
     - Before
     - After
   * - registration unit bench, 36 cases
     - 36 passed, latency 644 to 650 cycles
     - 36 passed, latency 644 to 650 cycles
   * - sign-off bench, 11 runs
     - pass, image_cycles 1,327, latency 13
     - pass, image_cycles 1,323, latency 13
   * - four-copy array bench, 9 runs
     - pass, array_image_cycles 1,342
     - pass, array_image_cycles 1,344

The image period moves by a few cycles because the workload offsets
changed, and with them the bank conflicts of the sampling lanes. The
registration time is the same.

Each new check was seen to fail once:

- The unit bench with the new vectors and the registration unit as it was
  fails 27 of 36 cases (for example "case 3 image 3: offset (55, -68)
  measured (55, -68), expected image 3 offset (46, -72)").
- The stated range with the window of two fails with ``('WORKLOAD', 17)``,
  and the window check fails on its first value.
- ``--inject "template not normalized"``, now the double-precision
  template without its scaling, fails the dim checks, the range check and
  the vector check, and exits with 1.

Not checked after the change: synthesis to layout, equivalence, the
hand-off views, timing sign-off, coverage and mutants. Synthesis alone
gave 40,468 cells against 40,458, with the same flops. The
double-precision template is not defined bit for bit across FFT
libraries at rounding ties. The vectors carry the template words, so the
benches do not depend on it.
