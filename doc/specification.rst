Mercedario-CIE specification
============================

Mercedario-CIE registers one dye channel's 64x64 image against its template
and samples it at up to 2,048 cluster coordinates, giving one 16-bit
intensity per cluster. It is hardened on ASAP7 as one flat hard macro,
``cie``, of about 50,000 placed cells and eight SRAM macros, and closes at
1.125 GHz at SS, 0.63 V, 100 C with 5% OCV. A sequencer's image-analysis
chip places four copies side by side, abutted west to east, one for each dye
channel. The coordinate stream and the register ring pass through every copy
from west to east, so all four copies sample the same clusters.

Ports and registers are given in the interface description
(``doc/interface.rst``). This document gives the behaviour, the arithmetic
that bit-exactness needs, and the implementation plan.

Data flow
---------

Each image arrives on the south image bus as its template spectrum followed
by its 4,096 pixels. The loader writes the pixels into four pixel banks and
passes the central 16x16 patch to the registration unit. The registration
unit correlates the patch with the template in the frequency domain and
finds the image's offset to 1/32 pixel. Cluster coordinates arrive from the
west, are passed unchanged to the east, and get the offset of their image
added. Sampling lanes read each cluster's 2x2 neighbourhood from the banks
and form a bilinear weighted sum. Intensities leave on the south result
stream in coordinate order. A register ring on its own clock carries
configuration and status.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Memories
   * - Loader
     - ``cie_loader``
     - accepts the image bus, writes templates, keeps the even pixel row in
       a 64-pixel row buffer and writes one 2x4 block a beat on odd rows,
       taps the central patch
     -
   * - Pixel banks
     - ``cie_sram_256x128``
     - four single-port banks, two images of 128 words each
     - 4 x ``fakeram_256x128``
   * - Registration
     - ``cie_registration``, ``cie_fft16``
     - two streaming 16-point FFT engines, template product, inverse
       transform, peak search, subpixel fit
     - 2 x ``fakeram7_256x32`` transpose, 2 x ``fakeram7_256x32`` template
   * - Coordinate input
     - ``cie_coord_in``
     - west skid buffer, east pass-through, image table, offset add, clamp
     -
   * - Window
     - ``cie_window``
     - 32 entries in input order, dispatch to lanes, results, in-order
       retirement
     -
   * - Bank arbiter
     - ``cie_bank_arbiter``
     - one access per bank and cycle, oldest lane first, loader write slot
     -
   * - Pixel select
     - ``cie_pixel_select``
     - sixteen 16-bit selects (four lanes by four corners) from 512 bits
     -
   * - Lanes
     - ``cie_lane`` (``LANES`` copies)
     - corner decode, bank requests, weights, weighted sum, rounding
     -
   * - Result output
     - ``cie_result_out``
     - packs up to four results a beat, output skid buffer
     -
   * - Ring node
     - ``cie_ring_node``
     - frame decode, master configuration, status shadow, ring side of the
       handshakes
     -
   * - Core configuration
     - ``cie_core_config``
     - core side of the handshakes, configuration applied at image
       boundaries, status snapshot
     -

Wrappers hide the technology cells: ``cie_sram_256x128``,
``cie_sram_256x32``, ``cie_clock_gate`` (an ICG cell whose test enable is on
``scan_en``), ``cie_sync`` (two flops) and ``cie_reset_sync``.

Arithmetic
----------

Every rule below is written once here, for the reference model and the RTL
alike. Results are bit-exact against the model.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rhe(v, k)`` is the integer ``v / 2^k`` rounded to the nearest integer, with
ties going to the even integer. ``sat(v)`` limits ``v`` to the 16-bit range
-32,768 to 32,767. Every rounded FFT result is saturated. Saturation can
only act at full scale, but its place is fixed so that model and RTL agree.

Pixel layout in the banks
~~~~~~~~~~~~~~~~~~~~~~~~~

Pixel (x, y) of a 64x64 image lies in block (bx, by) = (x div 4, y div 2),
a block of two rows by four columns.

- The bank is 2 * (by mod 2) + (bx mod 2), so the blocks that any 2x2
  neighbourhood can touch lie in different banks.
- The word address is {half, by[4:1], bx[3:1]}, eight bits with the image
  half as bit 7. Image n is held in half (n mod 2).
- The pixel's position in the word is 4 * (y mod 2) + (x mod 4), and it
  occupies bits 16 * position + 15 down to 16 * position.

16-point FFT
~~~~~~~~~~~~

Both engines compute the same radix-2 decimation-in-frequency transform.
Data is complex, with 16-bit two's-complement components. The input
``x[0..15]`` is taken in natural order. For stage s = 0 to 3, with half-span
h = 8 >> s, every group of 2h points starting at g and every j from 0 to
h - 1 computes, from a = x[g+j] and b = x[g+j+h]:

- x[g+j] = sat(rhe(a + b, 1)), for each component
- x[g+j+h] = rot(sat(rhe(a - b, 1)), j << s)

``rot(d, k)`` multiplies d by the twiddle W^k = exp(-j 2 pi k / 16):

- k = 0 returns d unchanged.
- k = 4 returns (d.im, -d.re), saturated.
- Any other k returns re = sat(rhe(d.re * C[k] + d.im * S[k], 15)) and
  im = sat(rhe(d.im * C[k] - d.re * S[k], 15)), with the sums formed
  exactly.

.. list-table:: Twiddle coefficients (Q15, round(32768 cos) and round(32768 sin) of 2 pi k / 16)
   :header-rows: 1

   * - k
     - 1
     - 2
     - 3
     - 5
     - 6
     - 7
   * - C[k]
     - 30,274
     - 23,170
     - 12,540
     - -12,540
     - -23,170
     - -30,274
   * - S[k]
     - 12,540
     - 23,170
     - 30,274
     - 30,274
     - 23,170
     - 12,540

After stage 3, frequency bin X[k] is found at position bitrev4(k). The
transform therefore scales by 1/16 overall, one half for each stage.

Forward transform of the patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch is the central 16x16 region, pixels x = 24 to 39 and y = 24 to 39,
with p[r][c] = pixel (24 + c, 24 + r).

- Pixels enter halved by a right shift, p >> 1, with a zero imaginary part.
  Rounding 65,535 / 2 to even would overflow 16 bits.
- Rows first: R[r][u] = FFT16(p[r][0..15] >> 1)[u] for each row r.
- Then columns: F[v][u] = FFT16(R[0..15][u])[v] for each column u.

The template
~~~~~~~~~~~~

The template spectrum T[v][u] arrives as 256 complex words, word
k = 16 * v + u, with the real part in bits 15:0 and the imaginary part in
bits 31:16. The host forms it in double precision from the template
patch t[r][c], taken from the template image as the patch is from the
image:

- T starts as the exact transform of the halved patch,
  T[v][u] = (1 / 256) * sum over r and c of (t[r][c] / 2) * W^(v r + u c),
  which is the forward transform above without its rounding.
- The DC bin T[0][0] is set to zero, since it carries the background and no
  position.
- T is multiplied by the largest power of two that keeps every component
  within -16,383 to 16,383 after rounding, and each component is rounded to
  the nearest integer, ties to even.

The normalization makes the product's scale follow the image alone, so one
fixed window serves dim and bright images. The host does not use the
block's arithmetic here, because a dim template patch keeps only two or
three bits a bin after the eight halvings of the transform, and the
normalization would only multiply them by a power of two. The block takes
the words as they arrive, so the host's rounding matters to the model and
the vectors but not to bit-exactness.

Template product
~~~~~~~~~~~~~~~~

The inverse transform is computed as the forward transform of the
conjugate of F * conj(T), which has the same real part as the inverse and
needs only forward engines. The product is therefore
Q[v][u] = conj(F[v][u]) * T[v][u], formed exactly:

- q.re = F.re * T.re + F.im * T.im
- q.im = F.re * T.im - F.im * T.re

Each component keeps the window rhe(q, 5) and is then saturated to
-23,100 to 23,100.

The window was chosen with the reference model over the expected pixel
range (see "Registration range"). The bins of a dim image (background 200,
spots to 400 counts) are a few LSB after the forward transform, and with
the normalized template their products are some thousands, which keep
about seven bits after the shift of five. The bins of a bright image
(background 3,000, spots to 60,000) give products up to about 17 times the
limit, and on average 52 of the 256 bins saturate, 38 for a workload
image. The saturated bins keep their sign and so their phase quadrant, so
the correlation peak is still found, but the fit loses accuracy. A shift
of two saturated 132 and 114 bins of these images, and their fit then
missed by more than half a pixel from 3/4 pixel of shift on.

The saturation limit of 23,100 keeps the complex magnitude below 32,768
(23,100 times the square root of two is 32,669), so that no rotation in the
inverse transform can overflow a component and turn the peak negative.
The limit acts after the window, so the bound does not depend on the
shift.

Inverse transform and peak
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Columns first: C[y][u] = FFT16(Q[0..15][u])[y] for each column u.
- Then rows: G[y][x] = FFT16(C[y][0..15])[x] for each row y.
- The correlation surface is G[y][x].re. The peak (py, px) is its largest
  value. Ties go to the lower row-major index 16 * y + x.

Subpixel fit and offset
~~~~~~~~~~~~~~~~~~~~~~~

The fit uses the circular neighbours of the peak. Along x, with
l = G[py][(px - 1) mod 16].re, c = G[py][px].re and
r = G[py][(px + 1) mod 16].re:

- den = l - 2c + r, which is never positive because c is the largest value.
- If den is zero, fx = 0. Otherwise fx = trunc(16 * (l - r) / den), the
  quotient truncated towards zero. fx lies between -16 and 16, in 1/32
  pixel.

The fit along y uses G[(py - 1) mod 16][px], G[py][px] and
G[(py + 1) mod 16][px] in the same way, giving fy.

The integer shift is dx = px for px below 8, and px - 16 otherwise, and the
same for dy. The offset in 1/32 pixel is
ox = clamp(32 * dx + fx, -255, 255), likewise oy, so the total stays within
plus or minus 7 31/32 pixels. An image shifted by (+d) against its template
gives an offset of +d: a feature at (x, y) of the template lies at
(x + ox / 32, y + oy / 32) in the image.

With the register-enable bit of CONTROL cleared, the offset of the image is
OFFSET_OVERRIDE instead, clamped in the same way, and it is known, as the
measured one, once the image's registration ends.

Registration range
~~~~~~~~~~~~~~~~~~

We measured with the model how far an image can be shifted and still
register. The scenes are made as for the vectors: 2,048 spots of sigma
0.8 pixel, scaled to 0.4 to 1.0 of the spot level in the image and to 0.7
in the template. For every quarter pixel of the larger shift component, up
to 7 3/4 and then 7 31/32 pixels, each of 32 scenes is shifted twelve
ways (both signs on each axis, the four diagonals, and four shifts with a
random fraction on the other axis). The table gives the largest shift up to
which every case registers within half a pixel of the true shift on both
axes, which is the tolerance of the model's checks, and within one pixel,
which means that the true peak was found.

.. list-table:: Largest shift that registers in every case, in pixels
   :header-rows: 1

   * - Spots above background (counts)
     - Within 1/2 pixel
     - Within 1 pixel
   * - 100 or less
     - none
     - none
   * - 200 (dim, background 200)
     - 1 1/4
     - 3
   * - 400
     - 1 1/2
     - 3 1/2
   * - 800
     - 1 1/4
     - 3 1/4
   * - 1,600 to 6,400
     - 1 1/4
     - 3 3/4
   * - 12,800 to 51,200
     - 2 1/4
     - 3 1/4
   * - 38,500 (typical, background 1,500)
     - 2 1/4
     - 3 1/4
   * - 57,000 (bright, background 3,000)
     - 2 1/4
     - 3 1/4
   * - any, in exact arithmetic
     - 1 1/4
     - 3 3/4

The rows without a named level are at background 200. An even background
only moves the DC bin, which the template clears, so backgrounds of 200
and 3,000 give the same figures. An odd background changes the halving of
the pixels on entry, and at 1,501 it moved the figure within half a pixel
at 12,800 counts to 1 1/2 pixels, and one figure within one pixel by a
quarter pixel. At 100 counts only unshifted images register.

- The 16x16 patch limits every level. The shifted patch shares only
  (16 - d) / 16 of each axis with the template, and the spots outside the
  overlap correlate as noise. Even in exact arithmetic a few cases fit more
  than half a pixel off from 1 1/2 pixels on, and some lose the peak from
  4 pixels on.
- Positive shifts beyond 7 1/2 pixels register only by chance, since the
  peak then lies nearer index 8, which is read as -8.
- Dim images lose bits in the forward transform. Their patch varies by
  about 30 counts (standard deviation), so after the halving on entry and
  the eight halvings of the transform the AC bins are below 1 LSB rms and
  most of them are zero. The template keeps its bits, since the host forms
  it in double precision. At 4 pixels, 4 of 384 dim cases lose the peak,
  against 2 in exact arithmetic.
- From 12,800 counts of spot, 14 to 52 of the 256 product bins saturate on
  average. The peak is still found, and every case fits within half a
  pixel up to 2 1/4 pixels, further than in exact arithmetic. From 1,600
  to 6,400 counts, where at most 5 bins saturate, the figure is that of
  exact arithmetic, and one case in 384 misses at 1 1/2 and at 1 3/4
  pixels. The figures beyond 1 1/4 pixels are tail figures of 32 scenes
  and depend on the sample.

Coordinates and bilinear sampling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coordinates are unsigned 6.5 fixed point, 11 bits for each axis (0 to
63 31/32).

- X = clamp(x + ox, 0, 2047) and Y = clamp(y + oy, 0, 2047).
- ix = X >> 5, fx = X mod 32, and likewise iy, fy.
- The corners are (ix, iy), (ix1, iy), (ix, iy1) and (ix1, iy1), with
  ix1 = min(ix + 1, 63) and iy1 = min(iy + 1, 63). A neighbour beyond the
  last row or column reads the edge pixel.
- The weights are w00 = (32 - fx)(32 - fy), w10 = fx (32 - fy),
  w01 = (32 - fx) fy and w11 = fx fy. They sum to 1,024.
- The intensity is (w00 P00 + w10 P10 + w01 P01 + w11 P11 + 512) >> 10,
  which is rounded half up and always fits 16 bits.

The banks to read for a coordinate are those of its four corners after the
edge clamp. A corner whose weight is zero is still read, so the bank set
depends on ix and iy alone and is one, two or four banks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Drives
   * - ``clk``
     - 888.88 ps (1.125 GHz)
     - 10 ns
     - every datapath unit and the core side of the handshakes
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring node only; asynchronous to ``clk``

The modes are ``func`` and ``shift``, each with its own SDC
(``constraints/cie_func.sdc``, ``constraints/cie_shift.sdc``). In ``shift``
both clocks run at 100 MHz. Releases 1.0 to 3.3 hold ``scan_en`` at 1 in
that mode. The shift SDC of releases 3.4 and 3.5 (``constraints/cie_grades/cie_shift.sdc``)
leaves it free, so that the mode also times capture at the shift speed and
the turnaround between shift and capture: the paths from ``scan_en`` to
every scan flop, clock gate and SRAM clock gate, against both clocks.

Resets
~~~~~~

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous at the pin and pass through a synchronizer of plain flops in
their own domain (``cie_reset_sync``), because the ASAP7 scan flops have no
asynchronous reset pin. Every flop inside has a synchronous reset or none.
The synchronizer gives two resets:

- the domain reset, two cycles after the synchronized pin, for all logic;
- the port reset, for every ready and valid flop at the ports, which enters
  one cycle before the domain reset and leaves one cycle after it.

The clock of a domain must run while its reset is low.

The domains exchange configuration and status through toggle handshakes
with two-flop synchronizers and data that is captured only once the toggle
has crossed. Each domain also sends a synchronized in-reset flag to the
other, and the other acknowledges it with a registered copy of the flag as
it sees it. From release 1.1 both ends follow these rules:

#. A domain in reset raises its flag only while it sees the far side's
   acknowledgement of its previous flag low.
#. The flag stays up until the acknowledgement is seen high and the domain
   reset has ended, even if that is after the reset.
#. A domain clears its toggles, seen bits and data only in a cycle in which
   its flag is up and it sees the acknowledgement high.
#. A domain that sees the far flag acknowledges it and clears its own toggle
   and seen bits while it sees it.
#. An end of a handshake is idle in its domain reset, while its own flag is
   up, while it sees the far flag, and for one cycle after it sees the far
   flag fall, because the far side's toggles can arrive one cycle after its
   flag.
#. After either domain leaves reset, the ring node sends the whole
   configuration again.
#. A domain holds its acknowledgement of the far flag low while it is in
   reset.

Release 1.0 held the flag for exactly the domain reset and cleared the
handshake as soon as it saw either the acknowledgement or the far flag, so
the acknowledgement of a reset a few cycles earlier could clear it while the
far side was still taking transfers.

A reset that begins while the acknowledgement of its domain's previous flag
is still high, and ends before that acknowledgement is seen low, raises no
flag. This is safe, because such a reset comes within a few cycles of the
previous flag's fall, and the configuration that the ring node sends after
the previous reset still reaches the core after it.

Rule 7 lets the flags leave X in a four-state simulation. Without it each
flag waits on an acknowledgement that depends on the flag itself through both
synchronizers, so after power-up no flag or toggle would ever be known. With
it both acknowledgements are low in reset, each domain raises its flag, and
the flags stay up until the far side leaves reset and acknowledges them.

The handshake's Murphi model (``make model``) checks these rules at any
ratio and interleaving of the two clocks, with synchronizers that take 2 or
3 destination cycles, for two resets of either domain at any spacing and of
any length from one cycle, before, during or after a configuration write.
No minimum spacing between resets is needed. At power-up, where the flags,
acknowledgements and toggles start at unknown values, both resets must be
asserted together and held together for at least four ring cycles. With
three resets, rule 7 needs each reset to last at least 6 ring cycles, with
the core clock at least as fast as the ring clock. A shorter reset can hold
its acknowledgement low just after the far flag fell, and the far side then
takes the acknowledgement of its old flag for one of its new flag.

Every core pipeline is cleared in the first cycle of the domain reset, since
all flops reset synchronously. Both resets must be held for at least 100 ns,
which is 10 ring cycles or 113 core cycles. This covers the four ring cycles
that power-up needs and the 6 ring cycles of rule 7 with margin, and a pin
pulse of less than a cycle may not pass the synchronizer at all.

Image schedule and throughput
-----------------------------

The banks hold two images, so pixels of image n + 2 can only be written
once sampling of image n has ended, and sampling of image n can only start
once its offset is known. The bus needs 1,280 cycles an image (256 template
cycles and 1,024 pixel beats).

- The patch rows (24 to 39) arrive by cycle 896 of the image. Engine A runs
  the forward row transform as they arrive.
- Engine B then runs the forward column transform, whose output is
  multiplied by the template and goes to engine A for the inverse column
  transform. One pass through a transpose buffer, then the inverse row
  transform with the peak search inline, and the subpixel fit with its two
  divisions, give the offset about 600 cycles later, so R, the registration
  latency from the start of the image, is about 1,500 cycles.
- Sampling one image takes S cycles. The image period is then

  P = max(1,280, S, (R + S) / 2).

- With the cycle model of the sampling (2,048 uniform clusters, four copies
  coupled by the coordinate chain, the loader's real write pattern of two
  banks on alternate cycles during odd rows, and lanes that prefetch their
  next entry), the plan expects S of about 1,391 cycles at four lanes
  (1,425 worst of 12 seeds) and 1,463 at three lanes. P is then about 1,463
  cycles at four lanes against the target of 1,600, and 1,491 at three
  lanes against 2,133. At five lanes the target is 1,280, which equals the
  bus time, and at six the bus alone exceeds the target of 1,067, so five
  and six lanes cannot meet their targets in this architecture. The
  project's own cycle model and the RTL's workload run give the figures
  that stand (see ``runs/``).

``LANES`` is set after the first synthesis to the value, from 3 to 6, whose
cell count comes nearest 50,000 among those whose throughput target the
schedule can meet, so 3 or 4.

Sampling
--------

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - beat taken into the west skid buffer
   * - 1 to 2
     - offset add, clamp, window entry written
   * - 3
     - entry loaded into a free lane's next-entry register, corner decode
   * - 4
     - per-bank arbitration among lanes; losers ask again next cycle
   * - 5
     - bank read, then the pixel select, registered
   * - 6 to 8
     - weights times pixels, sum, round
   * - 9 to 11
     - result written to the window, retired in order, packed, registered
       at ``res_data``

This is 12 cycles for a coordinate that meets no conflict, against the
limit of 16, plus at most two cycles of packing wait.

Protocol
~~~~~~~~

- Window: 32 entries in a circular buffer, allocated at the tail in input
  order, up to two a cycle. An entry is free, waiting, dispatched, done, and
  then retired at the head in order, up to two a cycle. An image's end is an
  entry of its own when no coordinate carries it (a marker), which needs no
  lane and is done when allocated.
- Dispatch: each cycle, the oldest waiting entries, up to two, go to the
  next-entry registers of lanes whose next-entry register is empty, lowest
  lane number first.
- Lanes: a lane holds a current entry with a remaining-bank mask and a
  next-entry register. Each cycle it asks for every bank in its mask.
  Banks granted in a cycle leave the mask in that cycle. In the cycle after
  the mask empties, the next entry becomes current and asks at once.
- Arbiter: for each bank and cycle, among the lanes that ask for it, the
  lane whose current entry is oldest in window order wins, unless the
  loader writes that bank in the cycle. The oldest lane therefore wins
  every bank it asks for, and every entry completes.
- Read data is captured into the lane's corner registers. Once all corners
  of an entry are in, the entry goes down the lane's multiply pipeline and
  its result is written into its window entry, which is then done.
- Ownership of image halves: the loader writes a pixel of image n into half
  n mod 2 only while that half is free. The half is loaded when the last
  pixel is written. Coordinates of image n enter the window only once the
  half is loaded and the offset is known. The half is freed when the entry
  that ends image n retires.

Rules fixed by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of the protocol (``protocol/``, ``make model``) fixed the
following rules, and found two cases in which the protocol as first worded
fails. Both are closed by the rules below.

- At the end of every cycle in which a lane's mask is empty after the grant
  loop, or the lane has no current entry, a full next-entry register becomes
  the current entry. The lane is otherwise idle. Read literally, "the cycle
  after the mask empties" left a lane whose next-entry register was empty at
  that moment with its finished entry for ever (first counterexample). The
  RTL also dispatches an entry straight into an idle lane, so that it asks
  in the next cycle; the models do not have that bypass, and the unit and
  top benches cover it.
- Ages are counted from the window head, (slot - head) mod 32, never from
  raw slot numbers.
- A loader write announced in one cycle blocks its bank for every lane in
  the next, the oldest included. The oldest lane wins every other bank it
  asks for. Within a pixel row the loader writes two banks on alternate
  cycles, so the oldest entry waits at most one cycle for a written bank.
- A half becomes loaded at the end of the cycle of its last write, never at
  the announce. A half freed by a release can take the first write of the
  next image two cycles later.
- The coordinate input holds back an image's end mark until the image is
  loaded, as it holds its coordinates. Otherwise an image with no cluster
  released its half while the loader was still filling it (second
  counterexample). The input compares the loaded image's index (its number
  before release 3.5), not only the half's loaded flag, or image n would be
  admitted against image n - 2.
- A lane may hold entries of two images at once; the half bit of each read
  address comes from the granted entry. The window holds entries of two
  images at most.
- Read data returns a fixed number of cycles after its grant, and results
  are written back at a fixed latency with one write port per lane.
  Retirement stops at the first entry that is not done; two end markers may
  retire in one cycle.

The models run at 2 lanes, 2 banks and a window of 3 or 4 entries, and
prove nothing at full size. They leave out word addresses within a half,
the loader's real write pattern, the registration delay, resets, the skid
buffer and the ring.

Unit boundaries
---------------

These are the signals between units that are designed apart. All are on
``clk`` except where noted, and a pulse lasts one cycle.

.. list-table:: Loader to bank arbiter
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``load_announce``
     - 1
     - a bank write follows in the next cycle
   * - ``load_announce_bank``
     - 2
     - the bank of that write
   * - ``load_write``
     - 1
     - a bank write in this cycle, always announced in the cycle before
   * - ``load_write_bank``
     - 2
     - its bank
   * - ``load_write_address``
     - 8
     - its word address, with the half in bit 7
   * - ``load_write_data``
     - 128
     - the 2x4 block

.. list-table:: Loader and coordinate input
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``half_free``
     - 2
     - coordinate input
     - half h holds no image that is loaded or still being sampled
   * - ``image_room``
     - 1
     - coordinate input
     - the loader may start an image (release 3.5: fewer than 64 started
       images past the coordinate stream)
   * - ``load_done``, ``load_done_image``
     - 1, 2
     - loader
     - pulse: the last pixel of the image is written
   * - ``image_start``, ``image_start_image``
     - 1, 2
     - loader
     - pulse: the loader starts an image, after it takes the image's
       template beat 0 and before it takes beat 2 (also to the registration
       unit and the core configuration)
   * - ``image_abandon``, ``image_abandon_image``
     - 1, 2
     - loader
     - pulse: the image is abandoned after a bus error (also to the
       registration unit)

.. list-table:: Loader to registration unit
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``template_write``, ``template_select``
     - 1, 1
     - a template word write to buffer ``template_select`` (image number
       bit 0)
   * - ``template_address``, ``template_data``
     - 8, 32
     - word 16v + u, real part in bits 15:0
   * - ``template_free``
     - 2
     - from the registration unit: buffer s may be written
   * - ``patch_valid``, ``patch_ready``
     - 1, 1
     - a patch beat; ready comes from the registration unit, and the loader
       holds the bus while it is low
   * - ``patch_data``
     - 64
     - four pixels, pixel i in bits 16i + 15 down to 16i
   * - ``patch_row``, ``patch_beat``, ``patch_image``
     - 4, 2, 2
     - row r = y - 24, columns 4 beat to 4 beat + 3 of the patch, image

.. list-table:: Registration unit to coordinate input
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``offset_valid``, ``offset_image``
     - 1, 2
     - pulse: the offset of the image is known
   * - ``offset_x``, ``offset_y``
     - 9, 9
     - offset applied, two's complement, 1/32 pixel
   * - ``measured_x``, ``measured_y``
     - 9, 9
     - measured offset, for status

.. list-table:: Coordinate input to window
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``alloc_valid``
     - 2
     - entries offered this cycle; slot 0 is older, and slot 1 is used only
       with slot 0
   * - ``alloc_sample``
     - 2
     - 1 for a coordinate to sample, 0 for a marker that only ends an image
   * - ``alloc_end``
     - 2
     - the entry ends its image
   * - ``alloc_image``
     - 2 x 2
     - image number
   * - ``alloc_x``, ``alloc_y``
     - 2 x 11, 2 x 11
     - corrected and clamped coordinate, unsigned 6.5
   * - ``window_ready``
     - 1
     - from the window: at least two entries are free, so both slots can be
       taken this cycle
   * - ``half_release``, ``half_release_image``
     - 1, 2
     - from the window: pulse when the entry that ends the image retires

.. list-table:: Window to result output
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``retire_valid``
     - 2
     - entries retiring this cycle; slot 0 is older, slot 1 only with slot 0
   * - ``retire_sample``
     - 2
     - the entry carries an intensity
   * - ``retire_end``
     - 2
     - the entry ends its image
   * - ``retire_value``
     - 2 x 16
     - intensity
   * - ``retire_ready``
     - 1
     - from the result output: both slots can be taken this cycle

.. list-table:: Core configuration
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_register_enable``
     - 1
     - CONTROL bit 0 as applied, to the registration unit
   * - ``cfg_override_x``, ``cfg_override_y``
     - 9, 9
     - OFFSET_OVERRIDE as applied
   * - ``cfg_ready``
     - 1
     - the core holds a complete configuration since its reset; the loader
       keeps ``img_ready`` low until it is set
   * - ``status_truncated``, ``status_incomplete``, ``status_skipped``
     - 1 each
     - pulses from the coordinate input
   * - ``status_bus_error``
     - 1
     - pulse from the loader
   * - ``status_image_done``
     - 1
     - pulse from the window when an image's end retires

The core configuration block applies a new set on ``image_start``, and
takes ``offset_valid``, ``offset_image``, ``measured_x`` and ``measured_y``
for LAST_OFFSET.

Floorplan
---------

The block is an L: a bounding box of width to height 1.6 with a notch of
30% of the width by 35% of the height cut out of its north-east corner for
the chip's thermal sensor. No row, cell, wire or strap enters the notch.
The core is the die less 1.08 um (20 sites, 4 rows) on every side, notch
walls included. Utilization is the cells and macros over the L-shaped core
(``scripts/utilization.tcl``). Two footprints exist, and each stands in
the flow and in the floorplan check as fixed figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.0 to 2.0
     - Release 3.0 (compact)
   * - Bounding box
     - 214.488 x 134.190 um (497 rows), 28,782 um2, set at 52% from the
       first synthesis
     - 191.808 x 119.880 um (444 rows), 22,994 um2, 80% of the above
   * - Notch
     - 64.368 x 46.980 um; floor at 87.21 um
     - 57.564 x 41.850 um (1,066 sites, 155 rows); floor at 78.03 um
   * - Core over the L
     - 25,010 um2
     - 19,916 um2
   * - West arm of the core
     - 147.96 um wide
     - 132.08 um wide
   * - Utilization at synthesis / routed with taps
     - 52.5% / 58.5%
     - 66.2% / 73.8%
   * - Project ceiling on utilization
     - 70%
     - 78%: the routed content with about 6% of the core left for repair
   * - Placement density
     - 0.55 (cells fill 37% of the rows that macros and halos leave)
     - 0.62 (cells fill about 54% of them)
   * - Macro row, west to east
     - 119.6 um: 8.36 + 8 + 8.36 um of small macros, then 16.72 + 14 +
       16.72 + 16.72 + 14 + 16.72 um of banks, against the notch wall
     - the same row; it begins 13.6 um from the west edge
   * - Band below the banks
     - 48.0 um (core top 133.11 um less the banks' 84 um)
     - 33.7 um (core top 118.80 um less 84 um)
   * - West and east pins (75 at 0.48 um, 35.5 um)
     - 25.836 to 61.356 um
     - 1.596 to 37.116 um, below the small macros but for their top 3.3 um
   * - Escape bands (global-route M4 cut 0.10)
     - 24 um deep
     - 30 um deep, to cover the coordinate registers
   * - M6 core straps
     - every 5.4 um
     - every 10.8 um, which gives M6 about 3.5% more signal tracks
   * - M5 core straps
     - every 5.4 um
     - every 5.4 um; release 3.3 every 2.7 um, which halves a cell row's
       distance along its M2 rail to a strap of each net

The eight macros stand in one row along the north edge of the west arm,
R0 or MY, since their pins lie on M4 along one vertical edge. The banks
form two facing pairs across 14 um pin channels, the last bank against
the notch wall, so that the read data at the lower end of each pin edge
leaves the channel towards the pixel selects in the band below. West of
them the four registration macros stand two high as one facing pair of
columns across an 8 um channel, one halo apart vertically. A soft
keep-out of 12 um covers the lower end of every pin channel for global
placement, and each macro has a halo of 1 um.

The lanes, window and result output lie under the notch, the result
output near the ``res_*`` pins; the loader lies along the band below the
banks from the ``img_*`` pins in the south-west. The coordinate chain
runs from the west pins to the east pins through the band below the banks
and under the notch, registered at both ends, and every west and east pin
lies below the notch floor. On the south edge the image bus starts at 5%
of the width, ``clk`` stands on the track nearest the middle with the
reset and scan pins around it, and the result stream is centred under the
notch's arm. In release 3.0 the pin positions are generated from release
1.1's pin order by ``flow/compact_pins.py``.

Spare cells
-----------

Release 3.1 carries spare cells in its base layers, so that a fix found
after the base masks are made costs metal masks only. They are placed by
``flow/spares.tcl`` after the first global placement and before the chains
are stitched, and every one of them is fixed and dont_touch from then on.
Their instance names begin with ``ecospare_``, a prefix that no RTL name
has (the coordinate input and the loader already have ``spare`` registers).

Every group holds the cells below, all LVT, with one tie cell that holds
every data input at 0. The mix follows what a late fix in this design
needs: a register with its reset and polarity, a few gates to form or
qualify a condition, and a buffer for the wire.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Reason
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - The design's own scan flop. It is clocked by a tree and stitched
       into its strip's chain with D tied, so a used spare is already
       scanned and timed, and an ECO touches only D and QN.
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - One for the register's QN output, one for any polarity.
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - One for the register's synchronous reset (no scan flop has a
       reset pin), one for logic.
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - Conditions and qualifiers.
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - A two-input mux or a qualified OR.
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - Compares, toggles and parity.
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - A hold buffer or a repeater on a long ECO net.
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - Holds the group's data inputs low.

The groups stand on a regular grid over the cell rows, 24 by 21 um above
the band below the macros and 16 by 16 um in that band (below 34 um),
where the lanes, the FFT engines and the port logic sit and fixes are
most likely. A grid point inside a macro or a channel mouth's keep-out
moves to the nearest free row within half a pitch or is dropped. Groups
are then added until every free site of the rows lies within 15 um of a
group. Special groups stand at the ring node (its register on
``ring_clk``), at the core configuration's status logic, and at each
cluster of port registers along an edge. Those at the west and east port
registers hang on the coordinate pass-through clock branch, all others on
``clk``. Groups may stand in the pin escape bands, which cut routing
capacity only, but never in a macro's halo (the rows stop there) or a
channel mouth.

Release 3.1 has 55 groups of 11 cells (605 cells, 67.4 um2, 0.34% of the
core), of which 54 registers are on ``clk`` (two on the pass-through
branch) and one on ``ring_clk``. Release 3.2 gives the ring node's group
a second register on ``ring_clk`` with its own inverter and NOR2, since
the dry run showed that a fix on the ring side can take two (56 groups,
619 cells). The spare check (``make check_spares``)
reads the final DEF and netlist and fails unless every planned spare
stands at its planned place with its master, its data inputs lie on its
group's tie net, its functional outputs are open, and each spare register
is on its planned clock and in a chain of that clock. It also reports the
distance from each unit's registers to the nearest group and fails above
15 um.

Metal-only ECO dry run
----------------------

Before release 3.1's base layers are released, we run its metal-only ECO
flow once on a copy of its database with the small change below, to show
that a late fix can be made with the spares alone and signed off. This is
the dry run's change and not a release feature: the run is signed off and
recorded, no release carries it, and STATUS bit 5 reads 0 in every release
as the interface description gives it.

The change adds a synchronized bit to STATUS (bit 5). After a core reset
the coordinate input skips beats until one carries the number of the first
image that the loader has started since the reset. Its register ``synced``
rises when that beat leaves the west skid buffer, also when the loader
abandons the image, and stays set until the next core reset. STATUS bit 5
shows this register, so software can tell when the skipping after a core
reset is over. A core reset clears it, as it clears bits 0 to 3, and a ring
reset leaves it. The bit travels as bit 34 of the status snapshot, inside
the qualified status handshake, so it crosses with the other 34 bits from
``u_core_config.status_data`` to ``u_ring_node.status_shadow`` and needs
no crossing of its own.

We chose it because a status bit that software asks for after the masks
are made is a typical metal fix, and because it exercises the flow at a
small cost. It runs through three units (coordinate input, core
configuration and ring node) and both clocks, takes a spare register in
each domain, taps register outputs and a few decoded nets, and moves one
gate input. The flag itself already exists, so no new sticky register is
needed, and each new register bit takes the enables of its register's
other bits, which also give its clear.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Next value
   * - ``u_core_config.status_data[34]``
     - ``clk``
     - 0 when the handshake clears, ``u_coord_in.synced`` when a snapshot
       is sent, otherwise held
   * - ``u_ring_node.status_shadow[34]``
     - ``ring_clk``
     - 0 while the ring node or the core is in reset,
       ``status_data[34]`` when the shadow loads, otherwise held

In gates the change is 11 spare cells: the two registers, two inverters, a
NOR2 and the AO22 of the status logic's group, and an inverter, the AO22,
a NOR2 and both NAND2 of the ring node's group, three of which read
the bit into byte 0 of a STATUS read (``eco/metal_dry_run/change.eco``).
The RTL and bench changes are patches in ``eco/metal_dry_run`` that
``make dry_src`` applies to a copy after release 1.1's own. The bench
compares bit 5 in every STATUS read of the sign-off runs, and a test of
its own (``+test=synced``) runs beside them in ``make dry_bench``, since
design.json already lists the twelve runs that the sign-off command
allows.

SRAM clock gating
-----------------

Release 3.2 puts a clock gate in front of each SRAM, so that a macro's
clock pin is charged only in the cycles in which the macro is accessed.
The macros' views charge 1.345 pJ on every clock edge whether ``ce_in``
is high or not, which is about 3.03 mW a macro at 1,125 MHz and 24.2 mW of
release 3.1's 59.35 mW on the workload. Function, ports, clocks and the
bench are release 1.1's; the change is a patch
(``eco/sram_clock_gating/rtl.patch``) that ``make power_src`` applies to a
copy after release 1.1's own patches, and it stays inside the existing
RTL files.

Each SRAM wrapper holds a ``cie_clock_gate`` ahead of its macro's clock
pin. The wrapper gets the gate's enable on a port of its own
(``clock_enable``), beside the macro's ``enable``, and its ``scan_en`` and
reset:

.. list-table::
   :header-rows: 1

   * - Macro
     - Gate enable
     - Duty cycle on the workload
   * - ``u_bank0`` to ``u_bank3``
     - ``write_now[b]`` or any lane's request for bank ``b``
       (``bank_clock_enable``)
     - 76.8%, 78.6%, 77.6%, 78.9%
   * - ``u_registration.u_transpose0``
     - ``transpose0_enable``, the macro's own
     - 46.7%
   * - ``u_registration.u_transpose1``
     - ``transpose1_enable``, the macro's own
     - 30.9%
   * - ``u_registration.u_template0``, ``u_template1``
     - the template write or the product read of that buffer, the
       macro's own
     - 11.6%, 15.5%

The duty cycles are the share of the workload's steady cycles (6,723 to
12,601 ns of the bench's workload run) in which ``ce_in`` is high, read
from release 3.1's sign-off activity. The transpose and template enables
already come from registered state of the registration unit through a few
gates, so the gate takes the macro's enable itself.

A bank's ``bank_enable`` is the loader's write or a grant, and the grants
come out of the arbiter's age comparison, the path that must close in one
cycle. The gate instead takes ``write_now`` or any lane's request for the
bank, which are register outputs. The two are equal, for two reasons.
Among the lanes that ask for a bank, the oldest is beaten by none and is
granted unless ``write_blocked`` holds the bank. ``write_blocked`` is set
in the cycle after the loader announces a write to that bank, which is
the cycle in which the loader writes it, so ``write_now`` is then high.
Any request or a write therefore means an access in that cycle.

The gate's enable is the wrapper's ``clock_enable`` ANDed with not
``scan_en``, and the gate's own scan input is tied low. In scan shift the
macros get no clock, so shift neither writes them nor spends their clock
energy; the macros' data pins are not in any chain. In functional mode out
of reset the wrapper asserts in every cycle that ``clock_enable`` equals
``enable``, so every run of the bench checks the equality. A gate that
opened in a cycle without an access would change no output (the macro
reads and writes only with ``ce_in`` high), so the assertion is what
catches a wider enable. It is off in shift and in reset, and synthesis
leaves it out.

The RTL keeps the ICGx1 of ``cie_clock_gate``, since the bench models
only that cell. An ICGx1 cannot drive a macro clock pin within the
macro's 227 ps slew table, so the clock-tree script sizes each SRAM gate
to ICGx4 and places it beside its macro's clock pin, at the north end of
the pin edge, before the tree is built. The gate drives its pin alone,
and its own clock pin is asked of the tree 30 ps before the registers, so
that the macro pin lands within 10 ps of the registers' mean latency at
SS and at FF. The four gates that the tree leaves latest take ICGx5 after
the tree. In release 3.5's tree the gates of banks 1 to 3 come earliest
instead. They take ICGx3, which is 8 ps slower into the pin than an ICGx4
at SS, and bank 0's gate and the upper transpose and template buffers'
take ICGx5.

Release 3.2 also takes its scan chains clock leaf by clock leaf once the
tree is built: each chain keeps its registers and its first and last
register, and its other registers follow leaf by leaf, the leaves in the
order in which the chain first reached them. A link between two registers
of one leaf needs little or no hold repair, so most of the hold buffers
that the location order put on scan links, which toggle with their
register in functional mode, are not needed.

One layout for both speed grades
--------------------------------

Release 3.3 is release 3.2's RTL, synthesized against 800 ps and laid out
in release 3.2's floorplan, so that one layout serves the 1,250 MHz and
the 1,125 MHz grade. At 800 ps, 27 ps of setup uncertainty and the 5%
late derate leave about 733 ps of logic and wire at SS; the 888.88 ps
grade then has 88.9 ps more on every path, so its timing follows from the
faster grade's. Function, ports, cycle counts and the views are the same
for both grades, and the integration constraints differ in the period
and the bounds equal to it.

Two settings differ from release 3.2. Repair after the tree and after
global routing keeps a setup margin of 20 ps at SS, so that a metal-only
fix at 1,250 MHz finds register outputs and nets with slack to tap. The
M5 core straps stand every 2.7 um, since the block's current rises about
7% with the clock and release 3.2's grid would have dropped 1.09% on VDD
at a clock buffer on the edge of a bank channel; the chip keeps the share
of the drop that it set for release 3.2.

Release 3.5
-----------

Release 3.5 is release 3.3 with two RTL repairs, made as the patches
``eco/grades/pairing.patch`` and ``eco/grades/register_read.patch`` on the
same copy, and with ``scan_en`` timed in shift mode. It is synthesized
against 800 ps and laid out again with release 3.3's floorplan and
settings, and signed off at both grades. Release 3.4 carried the same
register read and shift timing with an earlier pairing rule, which the
release notes describe.

The coordinate input pairs coordinate images with the loader's images by
index, in stream order. Every image that the loader starts gets an 8-bit
index whose two low bits are its image number: the first index after that
of the image started before it whose low bits equal the new number. After
a core reset the first image's index is its number. Every coordinate image
gets its index in the same way from the coordinate image taken before it,
and the first one after a core reset with the first image's number takes
that image's index. Because image numbers count up by one on both streams
and the coordinate stream loses at most three images in a row (the three
beats that one copy holds), an index names the same image on both sides.

- A coordinate image whose index the loader has not yet started, or is
  still loading, waits at the head of the west skid buffer.
- If a half holds the image of that index, the coordinate image waits for
  its offset and is then sampled, and the half is marked as paired.
- Otherwise the loader has abandoned that image, and the coordinate image
  is forwarded without sampling.
- A loaded half that is not paired is freed, and the skipped bit is set,
  as soon as the head of the skid buffer shows, or the input has taken, a
  coordinate image with a later index. Its coordinates were lost west of
  the copy.
- The offset is kept for each half. It is set by the registration unit's
  result, and cleared when the half is freed and when an image of that half
  starts while the half is free. An image of a half can start only once the
  image before it of that half has its offset or is abandoned, and can
  register only once the half is free, so a known offset always belongs to
  the image that holds the half or is being loaded into it.
- The loader starts no image while the last image that it started is 64
  indexes or more past the last coordinate image taken (after a core reset,
  past the index before the first image). It holds the image's first
  template beat, with ``img_ready`` low, until the stream has moved on. The
  indexes therefore never wrap past each other.

The index state is 53 flops, and its arithmetic runs beside the head of the skid
buffer: the verdicts for all four image numbers come from registers, and
the head's number only selects one.

The ring node holds the upper three bytes of a register's value from the
cycle of a read's first data byte, so the four data bytes are one value
even when a status snapshot arrives during the frame.
