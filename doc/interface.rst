Mercedario-CIE interface
========================

This is what is seen at the ports and registers of ``cie``, to the detail
that a testbench needs. Cycle counts are in ``clk`` cycles unless a ring
cycle is named. A transfer on a valid/ready stream happens at a rising edge
of its clock at which both valid and ready are high. Once ``coord_e_valid``
or ``res_valid`` is high, it stays high and its beat stays unchanged until
the beat is taken or the core is reset. The arithmetic is in the
specification, section "Arithmetic".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.125 GHz in functional mode, 100 MHz in scan shift
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - any
     - south
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - any
     - south
     - ring reset, active low
   * - ``coord_w_valid``
     - in
     - 1
     - ``clk``
     - west
     - coordinate beat offered by the west neighbour
   * - ``coord_w_ready``
     - out
     - 1
     - ``clk``
     - west
     - this copy takes the beat
   * - ``coord_w_data``
     - in
     - 64
     - ``clk``
     - west
     - coordinate beat
   * - ``coord_e_valid``
     - out
     - 1
     - ``clk``
     - east
     - coordinate beat offered to the east neighbour
   * - ``coord_e_ready``
     - in
     - 1
     - ``clk``
     - east
     - the east neighbour takes the beat
   * - ``coord_e_data``
     - out
     - 64
     - ``clk``
     - east
     - coordinate beat, as received
   * - ``ring_w_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - ring byte valid, high for the whole of a frame
   * - ``ring_w_data``
     - in
     - 8
     - ``ring_clk``
     - west
     - ring byte
   * - ``ring_e_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - ring byte valid
   * - ``ring_e_data``
     - out
     - 8
     - ``ring_clk``
     - east
     - ring byte
   * - ``img_valid``
     - in
     - 1
     - ``clk``
     - south
     - image bus beat offered
   * - ``img_ready``
     - out
     - 1
     - ``clk``
     - south
     - the loader takes the beat
   * - ``img_ctrl``
     - in
     - 6
     - ``clk``
     - south
     - beat kind, first, last and image number
   * - ``img_data``
     - in
     - 64
     - ``clk``
     - south
     - two template words or four pixels
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - south
     - result beat offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - south
     - the result beat is taken
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - south
     - last beat of an image
   * - ``res_keep``
     - out
     - 4
     - ``clk``
     - south
     - which of the four intensities are valid
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - south
     - four 16-bit intensities
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - scan chain inputs; chain 15 is on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - scan chain outputs (held low in the RTL; stitched in the layout)

Every west and east output comes straight from a flop, and every west and
east input goes straight to a flop. The one exception is ``coord_e_ready``,
which loads the east output register and pops the west skid buffer in the
same cycle. The parameter ``LANES`` sets the number of sampling lanes and
changes nothing at the ports.

Image bus
---------

An image is its template part (128 beats) followed by its pixel part (1,024
beats), both with the same image number. Image numbers count up by one,
modulo 4, from image to image.

.. list-table:: ``img_ctrl``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - kind
     - 0 template beat, 1 pixel beat
   * - 1
     - first
     - first beat of the part
   * - 2
     - last
     - last beat of the part
   * - 4:3
     - image
     - image number
   * - 5
     - reserved
     - 0

- Template beat j (0 to 127) carries template word 2j in bits 31:0 and word
  2j + 1 in bits 63:32. Word k holds T[v][u] for k = 16v + u, real part in
  bits 15:0, imaginary part in bits 31:16.
- Pixel beat b (0 to 1,023) carries pixels (4 (b mod 16) + i, b div 16) for
  i = 0 to 3, pixel i in bits 16i + 15 down to 16i, unsigned.
- The loader takes a template beat at most every other cycle, because the
  template buffer takes one word a cycle. ``img_ready`` is then low in the
  cycle after each template transfer.
- The loader starts an image after it takes the image's template beat 0
  and before it takes beat 2. It starts no image while 64 images that it
  has started follow the last image whose coordinates the copy has taken;
  it then holds with template beats 0 and 1 taken and ``img_ready`` low
  until the coordinate stream moves on. After a core reset the
  count starts at the loader's first image and holds until that image's
  coordinates arrive.
- The loader takes pixel beats 0 to 17 of an image before it needs the
  image's half. From beat 18 on, ``img_ready`` is also low while that half
  is still being sampled and while the registration unit cannot yet take a
  patch beat. After a core reset it is low until the core has received its
  configuration.
- A template beat with first set always starts a new image. A beat that
  does not match the expected kind, position (first and last flags) or
  image number is taken and discarded, the image being loaded is abandoned
  and never sampled, and the bus-error bit of STATUS is set. Beats are then
  discarded until the next template beat with first set.
- A template beat with first set in the middle of an image also sets the
  bus-error bit, abandons the old image and starts the new one.
- After a core reset the loader waits for a template beat with first set.
  The first other beat that it takes sets the bus-error bit once, and the
  rest are discarded without another error.

Coordinate stream
-----------------

A beat carries two 32-bit coordinate words, word 0 in bits 31:0 and word 1
in bits 63:32.

.. list-table:: Coordinate word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - x
     - unsigned 6.5 fixed point
   * - 21:11
     - y
     - unsigned 6.5 fixed point
   * - 23:22
     - image
     - image number
   * - 24
     - end
     - this beat is the last beat of its image
   * - 25
     - valid
     - the word holds a coordinate
   * - 31:26
     - sequence
     - word 0: sequence bits 5:0; word 1: sequence bits 11:6

- A beat belongs to one image. Both words carry the same image number, end
  mark and half of the sequence number, whether valid or not, and this copy
  reads the image number and the end mark from word 0.
- If word 1 is valid, word 0 is valid. Clusters are in order: word 0 before
  word 1, and beat by beat.
- The sequence number counts the beats of an image from 0, by one.
- The last beat of an image has the end mark. It may hold zero, one or two
  coordinates, so an image with no cluster is one beat with no valid word.
- A beat before the last may also hold no coordinate. It is forwarded and
  gives no result.
- Every beat taken at the west is offered at the east unchanged, in order,
  including beats that this copy does not sample.

Beats of image n are sampled only once image n is loaded and its offset
is known, so an image whose pixels have not arrived holds the stream back.
The west skid buffer holds two beats. It may still take up to two beats of
that image before then, since the copy sees a beat's image number only
once the beat is in the buffer. With ``coord_e_ready`` high, this copy
takes a beat in every cycle in which its window has room. A beat is taken
from the west skid buffer only in a cycle in which the east output register
is empty or is emptied by ``coord_e_ready``.

Result stream
-------------

.. list-table:: Result beat
   :header-rows: 1

   * - Port
     - Meaning
   * - ``res_data``
     - intensity i in bits 16i + 15 down to 16i, i = 0 to 3
   * - ``res_keep``
     - bit i marks intensity i as valid; valid intensities fill from i = 0
   * - ``res_last``
     - the beat ends an image

- Intensities leave in coordinate order, one for each valid coordinate
  word of each sampled image.
- Intensities of different images never share a beat.
- A beat leaves when it holds four intensities, when it holds its image's
  last intensity, or when its oldest intensity has waited two cycles.
- The end of every sampled image is marked by ``res_last``. If the image's
  last intensity has already left, or the image has no cluster, the mark
  comes on a beat with ``res_keep`` = 0.
- Images that this copy does not sample (see below) give no result beats.
- Latency: with ``res_ready`` high and no bank conflict, an intensity leaves
  at most 16 cycles after the edge at which its coordinate was taken at
  the west.

Pairing coordinates with images
-------------------------------

Each image on the coordinate stream is paired with the image of the image
bus that it belongs to, never by counting. The copy tells them apart by
image number and order: numbers count up by one on both streams, and the
coordinate stream can lose whole images only in a reset of a copy west of
this one, which holds three beats at most. Fewer than four images in a row
may be lost, or a later image is taken for an earlier one of its number.

- A copy that sees the image number of the coordinate stream change
  without an end mark closes the old image as if an end mark had come, and
  sets the truncated bit of STATUS.
- A copy that sees a beat whose sequence number is not the previous one
  plus one (or 0 on an image's first beat) sets the incomplete bit of
  STATUS. The beat is sampled as usual. After a core reset, a sampled image
  whose first beat taken does not carry sequence 0 also sets the incomplete
  bit.
- After a core reset, the copy forwards coordinate beats east without
  sampling them until a beat carries the number of the first whole image
  that the loader has taken since the reset (a template beat with first
  set). Beats that arrive before the loader has taken such a beat wait.
  Each image skipped this way sets the skipped bit of STATUS.
- The image bus must then restart at the image whose coordinates the
  copy's west stream has reached, or at a later one. An image whose
  coordinates have all passed the copy must not be sent again.
- An image abandoned by the loader is skipped in the same way: its
  coordinates are forwarded and not sampled. This holds whether the loader
  abandons the image before or after its coordinates reach the copy, and
  however many later images, abandoned or whole, the loader has already
  taken.
- An image whose coordinates never reach the copy (all its beats lost in a
  reset of a copy west of it) is dropped once the copy sees a beat of a
  later image. If the loader has loaded it, its half is freed and it sets
  the skipped bit of STATUS. It gives no result beats, and the images after
  it are sampled as usual.
- Releases 1.0 to 3.4 break these rules in cases that the release notes
  give.

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk``. Both ends are
registered, so a byte presented at the west in one ``ring_clk`` cycle is
presented at the east two cycles later, with ``ring_e_valid`` following
``ring_w_valid``.

- A frame is six bytes with valid high throughout, and valid is low for at
  least one cycle between frames.
- Byte 0 is the hop field: bit 7 is the done flag and bits 6:0 the hop
  count. Byte 1 is the command: bit 7 is 1 for a write and 0 for a read,
  bits 6:0 the register address. Bytes 2 to 5 are the data, least
  significant byte first.
- A node that receives a frame with the done flag clear and a hop count
  above zero forwards it with the hop count less one. A node that receives
  a frame with the done flag clear and a hop count of zero executes it and
  forwards it with the done flag set: a read replaces the data bytes with
  the register's value, and a write forwards them unchanged and writes the
  register once the frame has ended with exactly six bytes. A frame with
  the done flag set passes unchanged.
- A frame with fewer or more than six bytes gets the hop field and read
  data of a six-byte frame, but is never executed.
- The four data bytes of a read are one value of the register, taken as
  the first data byte passes the node. In releases 1.0 to 3.3 a STATUS or
  LAST_OFFSET read could mix two snapshots.
- After a ring reset, a node forwards nothing and executes nothing until it
  has seen ``ring_w_valid`` low for one cycle, so it never takes the middle
  of a frame as its start. While in reset, ``ring_e_valid`` is low.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read
     - 0x4349_4501
     - identification
   * - 0x01
     - CONTROL
     - read, write
     - 0x0000_0001
     - bit 0 register enable: 1 uses the measured offset, 0 uses
       OFFSET_OVERRIDE
   * - 0x02
     - OFFSET_OVERRIDE
     - read, write
     - 0x0000_0000
     - bits 8:0 x offset, bits 24:16 y offset, two's complement, 1/32 pixel
   * - 0x03
     - SCRATCH
     - read, write
     - 0x0000_005A
     - bits 31:0, free for software
   * - 0x10
     - STATUS
     - read
     - 0x0000_0000
     - bit 0 truncated, bit 1 incomplete, bit 2 skipped, bit 3 bus error,
       bit 4 configured, bits 15:8 images sampled (modulo 256)
   * - 0x11
     - LAST_OFFSET
     - read
     - 0x0000_0000
     - the last offset measured, also that of an image abandoned after
       its registration ended: bits 8:0 measured x, bits 24:16 measured y,
       bits 29:28 image number, bit 31 valid

Reads of other addresses return 0, and writes to them or to read-only
registers are ignored. Unused register bits read 0.

- CONTROL and OFFSET_OVERRIDE are held in the ring node, which is the
  master copy, and sent to the core as a complete set after every write to
  either and after either domain leaves reset. The core applies the last
  complete set it has received when the loader starts an image (Image
  bus), so an image is processed with one configuration throughout. A
  written set reaches the core at most 3 ring cycles and 4 ``clk`` cycles
  (34 ns with the rated clocks) after the ``ring_clk`` edge at which the
  last byte of its frame enters the west port, and applies to every image
  whose first template beat is taken after that. If the core's
  reset pin rose less than 6 ring cycles before that edge, the resend that
  follows the core reset can delay the set by up to 3 ring cycles more.
- STATUS bits 0 to 3 are sticky and cleared by a core reset. Skipped is
  set once for each image that is forwarded without sampling, abandoned
  images included, and for each loaded image whose coordinates never
  reach the copy. Incomplete is judged only on images that are sampled.
  Truncated is also set when an image that is being skipped changes number
  without an end mark. Configured
  (bit 4) is set once the core holds a complete configuration since its
  last reset. STATUS and LAST_OFFSET are snapshots sent from the core and
  read 0 while the core is in reset. Snapshots are sent back to back, so a
  read returns one that is at most 100 ns old with the rated clocks.

Resets
------

Both resets are asynchronous at the pin and are synchronized in their own
domain. Each must be held low for at least 100 ns (10 ``ring_clk`` cycles),
and at power-up both must be low together for that long. Release 1.1 relies
on this minimum, because a reset of a few cycles can confuse the in-reset
handshake when further resets follow. From release 1.1
any spacing between resets is allowed, a ring reset and a core reset may
overlap in any way, and a reset may come during or just after a
configuration write. In release 1.0, two ring resets less than about 3 ring
cycles apart could give the core a cleared configuration, and two core
resets as close could leave a mixed snapshot in STATUS. The rules are in the
specification, section "Resets".

- A core reset clears the loader, the registration unit, the coordinate
  input, the window, the lanes and the result output. Images in the banks
  are lost. The ring node keeps its registers and sends the configuration
  again once the core is out of reset. Until the core has it, ``img_ready``
  stays low.
- A ring reset clears the ring node's registers to their reset values and
  sends them to the core again. The core keeps processing; from the next
  image boundary after the resend, it uses the reset values.
- No port takes or offers a transfer in any cycle in which logic behind it
  is in reset: the port flops enter reset one cycle before the rest of the
  domain and leave it one cycle after.
- While either domain is in reset, and until its in-reset flag has been
  acknowledged and has fallen, the handshakes between the domains are idle,
  and no transfer between them is lost or made up. A set that the core
  takes is always one that the ring node sent whole.
- After both resets at power-up every control output is known in a
  four-state simulation, with no flop that needs an initial value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Loader write and lane read on one bank in one cycle
     - The write wins. The loader announces it one cycle ahead and the
       arbiter grants no read of that bank in the write cycle; the lanes
       ask again the next cycle.
   * - Two or more lanes on one bank in one cycle
     - The lane whose entry is oldest in coordinate order wins; the others
       ask again the next cycle. A lane can win several banks in a cycle.
   * - A lane and the loader on one image half
     - Never both: the loader writes a half only when the image before it
       in that half has been sampled to its end, and a lane reads only an
       image that is completely loaded.
   * - A configuration write and an image boundary
     - The image takes the last complete configuration that the core has
       received when the loader starts the image, which is after it takes
       the image's template beat 0 and before it takes beat 2; a later
       write applies from the next image on. Which of two writes close to
       a boundary applies first is free.
   * - Ring frames for another node
     - Forwarded with the hop count less one, never executed here.
   * - A reset during a transfer
     - The transfer is either completed before the reset or not made; the
       port is held in reset for one cycle on either side. A beat taken in
       the last cycle before reset is lost with the rest of the copy's
       state.
