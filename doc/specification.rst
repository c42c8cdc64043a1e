Karri-CMP specification
=======================

Karri-CMP is the four-lane, error-bounded frame compressor of the XFEL imager
back-end ASIC. The ASIC carries two instances, one for each sensor half. Each
instance takes four pixels per cycle from the calibration block at 120 MHz
(480 Mpixel/s), quantizes every pixel against its noise class, codes it with a
context-adaptive Rice coder and sends length-headed packets on one 64-bit
valid/ready stream. The optical link behind the block takes about a quarter of
the input rate, so a rate loop moves the quantizer step row by row.

The block is one flat level, ``karri_cmp``, on IHP SG13G2, with eight
two-port SRAM macros and no hardened partitions. One routed database is
signed off in two speed grades: the 120 MHz grade, which the rest of this
specification describes, and a 140 MHz grade for a faster readout (section
Clocks, resets and modes). The RTL is bit-exact with the
reference model in ``model/`` for every legal value of the sizing parameter
``CONTEXTS`` (8 to 24). The plan was about 32,000 standard cells at 16
contexts. The block is built with ``CONTEXTS`` = 8, the smallest legal value,
and its synthesized netlist holds 38,166 logic cells (buffers and ties aside).
The run record *Trial synthesis and the choice of CONTEXTS* gives the reasons.
Each context of a lane holds a 22-bit sum and a 7-bit count with their update
multiplexers, so eight contexts fewer remove about 870 cells from each lane.
Even at 8 contexts the count stays above the plan, because the descriptor
FIFOs (464 flops a lane) and the 8-beat stream FIFO built from flops are
larger than the plan allowed for.

The reference document is *An Hardware Implementation of a Novel Algorithm
For Onboard Compression of Multispectral and Hyperspectral Images* (De Nino,
Capuano, Romano, Magli, 2014). Three of its ideas are used here: packets that
carry their own length in a header (section "HYDRA IP core"), a rate loop that
acts on the quantizer step (section "Compression algorithm"), and the lesson
that a serial divide dependency caps throughput. No divider exists in this
block: the quantizer multiplies by a reciprocal that the host writes, the Rice
parameter comes from parallel compares, and the rate loop acts once a row.

Ports
-----

All ports are single-bit or packed vectors. Inputs are sampled on the rising
edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - --
     - north, between the lane 1 and lane 2 groups
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``pixN_valid`` (N = 0..3)
     - in
     - 1
     - clk
     - north
     - pixel present on lane N in this cycle
   * - ``pixN_sof``
     - in
     - 1
     - clk
     - north
     - first pixel of a frame
   * - ``pixN_class``
     - in
     - 3
     - clk
     - north
     - noise class of the pixel
   * - ``pixN_data``
     - in
     - 16
     - clk
     - north
     - calibrated pixel value
   * - ``out_valid``
     - out
     - 1
     - clk
     - north, east of lane 3
     - stream beat present
   * - ``out_last``
     - out
     - 1
     - clk
     - north
     - last beat of a packet
   * - ``out_data``
     - out
     - 64
     - clk
     - north
     - stream beat
   * - ``out_ready``
     - in
     - 1
     - clk
     - north
     - the link accepts the beat
   * - ``ring_clk``
     - in
     - 1
     - --
     - west
     - register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - west
     - serial ring input from the previous node
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - west
     - serial ring output to the next node
   * - ``scan_en``
     - in
     - 1
     - --
     - west
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - --
     - west
     - test mode: resets come straight from their pins
   * - ``scan_in``
     - in
     - 16
     - --
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - --
     - west
     - scan chain outputs, tied low in the RTL until scan insertion

A beat is transferred on ``out_data`` in each cycle in which ``out_valid`` and
``out_ready`` are both high. ``out_valid`` never falls without a transfer, and
``out_data`` and ``out_last`` hold while ``out_valid`` is high and
``out_ready`` is low.

Interface timing and electrical assumptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Driver or load assumed
   * - ``pix*``
     - input delay 3.75 ns after ``clk`` (hold: 0 ns)
     - driven by ``sg13g2_buf_4``
   * - ``out_ready``
     - input delay 3.3 ns after ``clk`` (hold: 0 ns)
     - driven by ``sg13g2_buf_4``
   * - ``out_valid``, ``out_last``, ``out_data``
     - output delay 3.3 ns before ``clk`` (hold: 0 ns)
     - 20 fF load
   * - ``ring_in``
     - input delay 20 ns after ``ring_clk`` (hold: 0 ns)
     - driven by ``sg13g2_buf_4``
   * - ``ring_out``
     - output delay 20 ns before ``ring_clk`` (hold: 0 ns)
     - 20 fF load
   * - ``clk``, ``ring_clk``
     - --
     - driven by ``sg13g2_buf_8``
   * - ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - asynchronous or static
     - driven by ``sg13g2_buf_4``
   * - ``scan_out``
     - the last flop of its chain, switching in every mode
     - 20 fF load

Port delays count from the mean arrival of the clock at the block's
registers, as the top level sees it.

``scan_out`` is tied low in the RTL. After scan insertion each
``scan_out[k]`` is driven by the last flop of its chain, which is a
functional flop, so the pin switches at its clock's rate in every mode, the
func mode included. A top level must budget these pins and must not share
them with another function unless ``test_mode`` is high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - capture
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns
     - 40 ns
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns
     - 40 ns

The 140 MHz grade runs ``clk`` at 7.143 ns in the func mode and changes
nothing else: ``ring_clk``, the test modes, the uncertainties, the on-chip
variation, the corners and the port budgets in ns are those of the table
and the sections below. The sign-off configuration ``karri_cmp`` times the
120 MHz grade and its variant ``karri_cmp-140`` the 140 MHz grade, on the
same routed database and with the same limits. The crossing bounds of the
register ring are one functional core period, 8.333 ns in the 120 MHz
grade and the test modes and 7.143 ns in the 140 MHz grade. Throughput and
latency in cycles are the same in both grades, so the 140 MHz grade takes
560 Mpixel/s.

The two clocks are asynchronous in every mode. Clock uncertainty is 0.25 ns
for setup and 0.05 ns for hold in every mode. Timing is signed off at
slow_1p08V_125C with maximum RC and at fast_1p32V_m40C with minimum RC, with
5% on-chip variation, early and late, on cells and nets.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 0
     - 1

Resets
~~~~~~

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain. When ``test_mode`` is high, each pin drives its reset directly.
This includes the ring node's synchronized copy of the core reset and the
ring side of the configuration handshake, so in test mode an access whose
slot 5 is sampled at the first ``ring_clk`` edge after ``rst_n`` rises is
executed.

* Core reset. After ``rst_n`` rises, the core leaves reset at the second
  rising edge of ``clk``. The third rising edge is the first at which the core
  acts: a pixel presented at the first two edges is ignored, and ``out_valid``
  is low until after the third. A core reset clears all core state, the
  configuration registers included, so the lanes come back disabled.
* Test mode. With ``test_mode`` high and ``scan_en`` low the block works as
  in func mode, register ring included, except that each reset follows its
  pin directly.
* Ring reset. After ``ring_rst_n`` rises, the ring node leaves reset at the
  second rising edge of ``ring_clk``, and the third is the first at which it
  samples ``ring_in``. During a ring reset ``ring_out`` is low and ``ring_in``
  is ignored. The core keeps coding.
* Arming after a ring reset. A node that leaves reset may find a frame
  passing. Until it has sampled ``ring_in`` low in 64 consecutive cycles it
  takes no frame and keeps ``ring_out`` low. No frame holds more than 62
  zeros in a row (slots 1 to 62; slot 63 is 1), so a node never arms inside a
  frame and never takes a data bit for a start bit. The host keeps
  ``ring_in`` low for at least 70 ring cycles after it releases
  ``ring_rst_n``, plus one cycle for each node in the ring before the last.
* The configuration handshake between the two domains is cleared by the core
  reset only, through a synchronizer of its own in each domain: the request
  toggle, the held direction, address and write data on the ring side, and
  the acknowledge toggle, status and read data on the core side. A ring reset
  alone leaves the handshake as it is, so that an access already issued
  completes in the core with the data it was issued with, and no access is
  invented or cut. It clears only the node's frame logic. The node takes no
  new access until the synchronized acknowledge matches its request.
* The ring node watches a copy of the core reset, synchronized into the ring
  domain. An access that arrives while that copy is asserted is answered with
  status 3 (core in reset) and does not reach the core. An access that is in
  flight when the core is reset is answered with status 3 as well.

Frame and pixel format
----------------------

A frame is 128 rows of 256 pixels in each lane, so one frame takes 32,768
cycles at full rate. Lane N codes its own strip and counts columns (0 to 255)
and rows (0 to 127) from ``pixN_sof``, which marks pixel (0, 0) of a frame. A
pixel is accepted in a cycle in which ``pixN_valid`` is high. Pixels may
arrive with gaps of any length.

For each accepted pixel a lane does the following.

1. **Quantize.** ``q = (p * R[c] + 2^(14+e)) >> (15+e)``, where ``p`` is the
   16-bit pixel, ``c`` its 3-bit class, ``R[c]`` the 16-bit reciprocal step of
   that class with 0x8000 as 1.0, and ``e`` the row's exponent (0 to 7). The
   product and sum are 32-bit. ``R`` is at most 0x8000, so ``q`` fits in 16
   bits. ``R = 0x8000`` with ``e = 0`` is lossless.
2. **Predict.** The median edge predictor on the quantized west (``W``), north
   (``N``) and northwest (``NW``) values: ``min(W, N)`` if ``NW >= max(W,
   N)``, ``max(W, N)`` if ``NW <= min(W, N)``, else ``W + N - NW``. A
   neighbour outside the frame reads as 0: in row 0 ``N`` and ``NW`` are 0,
   and in column 0 ``W`` and ``NW`` are 0. ``N`` and ``NW`` are the previous
   row's ``q`` as stored, with no rescaling when the exponent changed between
   the rows.
3. **Fold.** ``d = (q - prediction) mod 2^16``, read as a signed 16-bit value,
   becomes ``r = 2d`` for ``d >= 0`` and ``r = -2d - 1`` otherwise (0 to
   65535).
4. **Select a context.** The activity is ``a = |N - NW| + |W - NW|`` (17
   bits). Its index on a half-octave scale is 0 for ``a = 0``, 1 for ``a = 1``
   and ``2m + h`` for ``a >= 2``, where ``m`` is the position of the leading
   one of ``a`` and ``h`` the bit below it. The context is
   ``min(index, CONTEXTS - 1)``. With 16 contexts, ``a = 4`` gives 4, ``a = 6``
   gives 5 and every ``a >= 192`` gives 15.
5. **Code.** A context holds a magnitude sum ``A`` (22 bits) and a count
   ``C`` (7 bits). The Rice parameter ``k`` is the smallest value in 0..15 with
   ``C * 2^k >= A``, taken from the context as it was before this pixel, and
   15 when no value qualifies. With ``u = r >> k``, the code is ``u`` ones, a
   zero and the ``k`` low bits of ``r`` when ``u < 16`` (at most 31 bits).
   Otherwise it is the escape: 16 ones and the 16 bits of ``r`` (exactly 32
   bits). Bits of a field go most significant first.
6. **Update the context.** ``A += r`` and ``C += 1``. When ``C`` reaches 64,
   both halve: ``A`` becomes ``A >> 1`` (of the sum) and ``C`` becomes 32.
   Every context is reset at each frame start to ``A = 16`` and ``C = 1``. The
   first pixel of a frame codes with the reset values.
7. **Pack.** Codes are appended to the row's bit stream. Each full 32-bit word
   is written to the lane's bank, with the earliest bit in bit 31. A row ends
   on a word boundary: its last word is padded with zeros.

The next pixel that selects a context sees that context's update, however
close behind it follows.

Bank and descriptors
--------------------

Each lane owns a bank of 512 words of 32 bits, used as a circular buffer. The
lane writes a row's words at consecutive addresses (modulo 512) from its write
pointer. When a row is closed the lane pushes a descriptor into its
descriptor FIFO of 16 entries.

.. list-table::
   :header-rows: 1

   * - Descriptor field
     - Bits
   * - start address
     - 9
   * - length in words (0 to 256)
     - 9
   * - exponent
     - 3
   * - row
     - 7
   * - frame (modulo 256)
     - 8
   * - flags: truncated, sof error
     - 2

The bank fill is the number of words written and not yet read by the merger.
The words of a packet are freed together when the merger reads its last
word. The descriptor leaves the FIFO in that same cycle, and a descriptor of
length 0 in the cycle after the merger takes its header. Until then it counts
in the lane's descriptor count.

Overflow
~~~~~~~~

The descriptor FIFO counts as full when it holds 15 entries. The sixteenth
entry is kept for a truncated row.

* If a word of a row would be written while the fill is 512 or while all 16
  entries are in use, or a row would be closed while the FIFO counts as full,
  the row is truncated: it is closed with
  the words already written and the truncated flag, in the kept entry if
  needed. The word that did not fit and every later bit of the row are
  dropped, and a truncated row with no word written gets no packet. A row
  closed while the FIFO counts as full is truncated even when it is
  complete. The lane's sticky overflow status bit is set. An early-sof row
  that is closed this way keeps its sof-error flag. A row's padded last word
  is written before its close is judged, so a row closed at 15 entries goes
  into the kept entry with that word, even when it is the row's only word
  (10 pixels cut by an early sof, for example).
* After a truncation the lane writes nothing more until the frame ends. It
  keeps accepting and counting the frame's pixels, and codes again from the
  next frame start.
* A row needs a free entry for its first word, so a closed row never lands on
  an entry in use. If a stalled link still holds all 16 entries when the
  first word of the next frame falls due, that row is truncated with no word
  written, and so the whole frame is skipped: no word, no descriptor, and the
  sticky overflow bit is set. The skipped frame still takes a frame number. The 16 descriptors already queued, the kept
  truncated row among them, are sent once the link resumes.
* Every descriptor carries its start address, so no orphaned word is ever
  sent.

Frame start errors
~~~~~~~~~~~~~~~~~~

* **Early sof.** A pixel with ``pixN_sof`` that arrives inside a frame ends
  that frame. The row in progress is closed like a complete row, with the
  codes of its accepted pixels and its last word padded, and with both the
  truncated and the sof-error flags. The header carries no pixel count, so a
  receiver can't tell the zero padding of the row's last word from codes of
  residual 0. A sof that arrives where column 0 is due,
  or after the frame was truncated, closes no row and gives no packet. The
  sticky sof-error bit is set, and the pixel starts a new frame.
* **Missing sof.** After a complete frame, the first pixel without
  ``pixN_sof`` is dropped and, while the lane is enabled, sets the sticky
  sof-error bit. The lane drops pixels until the next sof, and those after the
  first set nothing. Clearing the lane's enable forgets the complete frame:
  once the enable is set again, pixels before the next sof are dropped
  without setting the bit.
* Before the first sof after a lane is enabled, pixels without sof are dropped
  silently.

Packet format
-------------

The merger sends one packet for each descriptor: a 64-bit header beat and the
payload, two bank words to a beat.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 63:62
     - lane
   * - 61:54
     - frame (modulo 256)
   * - 53:47
     - row
   * - 46:44
     - exponent
   * - 43:35
     - payload length in words (0 to 256)
   * - 34
     - truncated
   * - 33
     - sof error
   * - 32:0
     - zero

Payload beat ``i`` carries bank word ``2i`` in bits 63:32 and word ``2i + 1``
in bits 31:0. With an odd length the last beat's bits 31:0 are zero.
``out_last`` is high on the last beat of the packet, which is the header beat
when the length is 0. Packets never interleave.

Merger
~~~~~~

The merger serves the lanes round-robin, one whole packet at a time, among the
lanes whose descriptor FIFO is not empty. After reset the search starts at
lane 0, and after serving lane ``n`` it starts at lane ``n + 1``. Each lane
presents the head of its descriptor FIFO from registers, one cycle after the
FIFO changes. After it pops a lane's descriptor, the merger passes that lane
over for two cycles, until the registered head shows the next descriptor. Bank
read data is registered beside the bank. The stream leaves through an output
FIFO of 8 beats beside the stream pins. The merger only starts a bank read
when a beat of FIFO space is reserved for it, so ``out_ready`` reaches only
registers near the pins. Each bank has one read port, and the merger reads
one word per cycle. A payload beat of two words leaves two cycles after the
beat before it, so a packet's payload leaves at one beat every two cycles,
twice the link's rate. The one-word last beat of an odd length takes one
read and leaves one cycle after the beat before it.

Rate control
------------

Rate control keeps one exponent ``e`` for each lane and decides it when each
row starts, as the row's first pixel enters the lane. This includes the row
starts that a lane counts without coding them, after a truncation and in a
skipped frame. The lane registers its
row start, closed rows, fill and descriptor count before they cross to rate
control, so a decision sees the lane as it stood in the cycle in which the
row's first pixel was in the input register (L0). It judges the last row
whose descriptor the lane had pushed before that cycle, by its length in
words ``L``, together with the lane's bank fill ``F`` and descriptor count
``D`` of that cycle. The decision is made while the first pixel is in L1, and
the new exponent applies from that pixel on. When pixels arrive without gaps,
row ``r`` is still in the lane's pipeline at that moment, so the decision for
row ``r + 1`` judges row ``r - 1``.

* If the previous decision changed ``e``, this one keeps it (hold for one
  row), so that only rows coded at the current exponent are judged.
* Otherwise ``e`` steps up by one if ``L > budget``, ``F > high mark`` or
  ``D > descriptor mark``.
* Otherwise it steps down by one if ``2L < budget`` and ``F < low mark``.
* The result, a held one included, is clamped to ``[e_min, e_max]``. A
  decision is a change when the clamped result differs from ``e``.

Before a lane has closed its first row, ``L`` is taken as 0. The frame
number of the first frame that a lane starts after a core reset is 0. The exponents are
0 after a core reset and are kept across frames. The exponent used for a row
is carried in its descriptor and header.

Lane enable and isolation
-------------------------

A lane's enable bit is sampled at each sof that reaches the lane. An enabled
lane starts a frame there. A lane whose enable is clear takes no more pixels
from that frame start on, and a lane that is between frames stops at once.
The rows that it has in flight and in its bank are still coded and sent.

A lane is empty when it is not inside a frame, no stage of its pipeline holds
a valid pixel, its packer is flushed, its descriptor FIFO is empty and its bank
is drained. Inside a frame means from the sof that starts it to its last
pixel, so a lane is never empty in the gap between two rows of a frame.

The lane's unit clock gate is open while the lane is not empty, or while it is
enabled and a pixel is on its port or in its input register. An empty lane
that sees no pixel has its unit gate closed, enabled or not. Its outputs to
the shared units leave it from registers behind the unit gate. They load zero
while the lane is empty and takes no pixel, so they hold zero while the gate
is closed. The input register (L0) runs on the free clock, so the first pixel
of a frame is taken while the gate opens: a pixel on the port opens the gate
for the next cycle, in which the pixel moves from L0 into L1. Setting the
enable releases the lane within two cycles of the write. A sof that reaches
the lane in those two cycles may or may not start a frame, so the host should
enable a lane before its frame starts.

A lane that is disabled and empty takes no pixel into L0. A disabled lane
that still drains takes them into L0, and the framer drops them.
The configuration registers that need every lane disabled (see the register
map) look at the enable bits as written and at the empty flags, so the host
can write them as soon as it has cleared the enables and the frames in
flight have drained, even if no pixel arrives afterwards.

Register ring
-------------

The register ring runs on ``ring_clk``. It is bit-serial and daisy-chained:
``ring_in`` enters this instance's node and ``ring_out`` leaves for the next
instance. The node delays every bit by one ``ring_clk`` cycle and changes only
the fields below. While no frame passes, the line is low.

A ring frame has 72 bit slots:

.. list-table::
   :header-rows: 1

   * - Slots
     - Field
     - Order
   * - 0
     - start, 1
     -
   * - 1 to 4
     - hop count
     - least significant bit first
   * - 5
     - done
     -
   * - 6
     - write (1) or read (0)
     -
   * - 7 to 14
     - address
     - most significant bit first
   * - 15 to 22
     - gap A; slots 21 and 22 carry the status of a read
     - most significant bit first
   * - 23 to 54
     - data
     - most significant bit first
   * - 55 to 62
     - check
     - most significant bit first
   * - 63
     - stop, 1
     -
   * - 64 to 71
     - gap B; slots 70 and 71 carry the status of every access
     - most significant bit first

A node decrements the hop count as it passes. The node that receives a hop
count of 0 with done clear executes the access and sets done, and every node
that receives done set only decrements the hop count and passes the frame on.
The sender sends zeros in the gaps and, for a read, in the data slots. The
executing node replaces the data of a read with the register's value and
writes the status into the status slots. A new frame may start in the slot
after slot 71.

The check is a CRC-8 with the polynomial x^8 + x^2 + x + 1, the initial value
0xFF, no reflection and no final inversion, over the 41 bits of slots 6 to 14
and 23 to 54 in the order in which they are sent, as the sender sends them
(zeros in the data slots of a read). A node that feeds slots 6 to 14 and 23
to 62 of an intact frame into such a register, starting from 0xFF, ends with
0. The hop count and done are left out, because every node changes them.

A frame is intact at the executing node when its check ends at 0 there and
slot 63 is 1. A node in reset, or one that has not armed since its reset,
sends zeros, so a frame that an upstream node cut short is never intact
downstream: its stop slot is 0. A write is issued to the core only once the
stop slot has arrived and only if the frame is intact, so a damaged frame
writes nothing. A read is issued after its address, as it changes nothing.
The final status of a frame that was not intact at its executing node is 0,
for a read as well, whose data the host then discards. Done, the data and
slots 21 and 22 come back as for an intact frame, and the check and stop
slots as sent.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - no node executed the access: the hop count passed every node, or the
       frame was not intact at its executing node
   * - 1
     - done
   * - 2
     - refused: unmapped address, write to a read-only register, protected
       register written while a lane is enabled or not empty, or a
       reciprocal above 0x8000
   * - 3
     - core in reset

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The configuration registers live in the core domain. The node issues an access
after the address slots of a read, or after the stop slot of an intact write.
It holds the address, the direction and the write data, and flips a request
toggle, which reaches the core through a two-flop synchronizer. The held
fields change only when the node takes a new access, which it does only once
the synchronized acknowledge matches its request. The core executes the
access in one cycle and returns the status and read data the same way, held
and qualified by an acknowledge toggle. At the nominal clocks the
acknowledge reaches the node two ring cycles after the issue point, because
the request crossing and the access take at most four core cycles, less than
one ring cycle. RTL simulation shows the same. Gap A leaves six slots between
the issue of a read and its status, and six slots lie between the stop slot
and the status of a write, so each leaves a margin of four ring cycles. If no
acknowledge has arrived by the first status slot, the status is 3. Only a
core reset cancels an issued request: one that is answered with status 3
because its acknowledge came late is still executed when the core takes it.
An access that reaches the node while an older request is still unanswered is
not taken, and is answered with status 3 as well. A read that the node
refuses before its issue point carries status 3 in slots 21 and 22 too. A core reset clears the held
read data, so a read during which the node sees the core in reset, at any
point from slot 5 to slot 70, carries status 3 in slots 70 and 71, and its
data is undefined. The host takes the status in slots 70 and 71 as final.

Register map
------------

Addresses are 8 bits and data 32 bits. Bits not listed read as 0 and are
ignored on writes. Every register resets to the value given.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``CTRL``
     - read/write
     - 3:0 lane enable (0)
   * - 0x01
     - ``STATUS``
     - read, write 1 to clear
     - 3:0 lane inside a frame, 7:4 lane empty, 11:8 overflow (sticky),
       15:12 sof error (sticky); writing 1 to a sticky bit clears it
   * - 0x02
     - ``EXPONENT``
     - read only
     - 2:0, 6:4, 10:8 and 14:12: exponent of lanes 0 to 3 (0)
   * - 0x03
     - ``ID``
     - read only
     - 31:16 0x4B43, 15:8 ``CONTEXTS``, 7:0 1
   * - 0x04
     - ``RATE``
     - read/write, protected
     - 8:0 row budget in words (28), 18:16 e_min (0), 22:20 e_max (7),
       28:24 descriptor mark (8)
   * - 0x05
     - ``FILL_MARKS``
     - read/write, protected
     - 9:0 high mark in words (384), 25:16 low mark in words (128)
   * - 0x08 to 0x0F
     - ``RECIP0`` to ``RECIP7``
     - read/write, protected
     - 15:0 reciprocal step of class 0 to 7 (0x8000)

A protected register can be written only while every lane enable is clear and
every lane is empty. A reciprocal above 0x8000 is never accepted. A refused
write changes nothing and returns status 2.

The default row budget of 28 words keeps four lanes of 128 rows, each with a
header beat and at most 14 payload beats, within 7,680 beats a frame. That is
below the 8,192 beats that a link at a quarter of the clock rate takes in one
frame time.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - input register beside the pins (valid, sof, class, data)
   * - L1
     - reciprocal select by the one-hot class, four 16x4 partial products
   * - L2
     - sum of the partial products; line-buffer read of this column's N
   * - L3
     - round and shift by e to q
   * - L4
     - predictor (N from the line buffer, NW and W in registers);
       line-buffer write of q
   * - L5
     - residual and fold, context index
   * - L6
     - context read, update and write back
   * - L7
     - Rice parameter k
   * - L8
     - code and length, escape
   * - L9
     - packer shift and merge into the bank write register beside the bank,
       two words deep
   * - L10
     - bank write

Input register to bank write is 10 cycles, or 11 for the second of two words
that fall due together, within the limit of 13. The only loop is L6, which
closes in one cycle. The line
buffer reads column ``x`` on port B at the end of L2 and writes column ``x``
on port A at the end of L4, so the two ports never meet on one word. The line
buffer is not read in row 0. The bank write register holds two words because
two can fall due in one cycle: a row's last full word with its padded last
word, or at an early sof the old row's padded word with the new frame's first
word.

Throughput
----------

The block sustains the input rate: four lanes that each present a sof every
32,768 cycles and a pixel in every cycle. The sustained frame period is that
input period, and it counts only for a run of back-to-back frames in which
every frame reaches the stream complete and bit-exact, no row is truncated, no
frame is skipped, and the lag of every frame stays within the bound below. The
lag of a frame is the number of cycles from its last pixel at the pins, on any
lane, to its last beat on the stream. The sustained frame period must be at
most 32,768 cycles.

The bound follows from what the block can hold. Once a frame's last pixel has
passed the lane pipeline, every beat of the frame that has not left is in a
bank, a descriptor FIFO or the output FIFO. A lane holds at most 512 words
and 16 descriptors, which make 16 header beats and at most (512 + 16) / 2 =
264 payload beats, because a packet of odd length pads its last beat. The four
lanes and the 8 beats of the output FIFO therefore hold at most 4 x 280 + 8 =
1,128 beats, and a link that accepts a beat in a quarter of the cycles takes
them in 4,512 cycles. The pipeline adds at most 13 cycles from the input
register to the bank write, and a few more to close the descriptor and pass
the merger's read pipeline, which 32 cycles cover. The bound is 4,544 cycles.

The merger may send a packet of the next frame between two packets of the
frame, but only from a lane that has already sent all its rows of the frame,
and one in each round. With rows of similar length in every lane, as the row
budget gives, each round sends about as much from every lane as from the lane
that finishes last, so no more than the 1,128 beats leave ahead of the frame's
last beat. A lag above the bound means that the link no longer keeps up with
the coded rate.

Power workloads
---------------

Power is taken from sign-off's power check on the routed database, in the
func mode at the check's default corner, the typical one (typ_1p20V_25C). The activity
comes from one testbench run on the final netlist, with ``clk`` at 8.333 ns
and ``ring_clk`` at 50 ns, averaged over the run's power window. The power
targets hold at 120 MHz. The 140 MHz grade's three workloads are given for
information, from the same runs with ``clk`` at 7.143 ns. Glitches are
not counted. Standard-cell power is that total less the power of the eight
SRAM macros. Both ratios compare standard-cell power with that of the full
load: idle must be at most 15% of it, and partial load at most 58%.

.. list-table::
   :header-rows: 1

   * - Workload
     - Run
     - Stimulus
     - Power window
   * - full load
     - ``+test=workload``
     - all four lanes enabled, eight back-to-back frames with a pixel in every
       cycle on every lane, ``out_ready`` high in about a quarter of the
       cycles
     - the whole run: start-up with its register writes, the eight frames
       (97% of the run) and the drain of the stream
   * - idle
     - ``+test=idle``
     - both resets and one ``CTRL`` write that enables all four lanes, then
       no pixel and no ring frame, with both clocks running and
       ``out_ready`` high
     - 16,000 ``clk`` cycles from the point where the ``CTRL`` frame has
       passed the node, so the start-up and the checks after the window are
       left out
   * - partial load
     - ``+test=partial``
     - lanes 0 and 1 enabled at full rate for two frames, lanes 2 and 3
       disabled with no pixel, ``out_ready`` high in about a quarter of the
       cycles
     - the whole run

Every run prints its window in ns of simulated time as ``FIGURE
power_from_ns`` and ``FIGURE power_to_ns``, and the sign-off configuration
averages the activity between them. The idle run drives no pixel at all, so
its figure holds no coding activity. ``+test=burst`` holds the same idle
spell ahead of its first frame and checks that the block then codes bit-exact.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Use
   * - ``line_buffer_ram``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 4, one per lane
     - previous row's q; port A writes, port B reads
   * - ``bank_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4, one per lane
     - output bank; port A writes (lane), port B reads (merger)

Every macro input comes straight from a register, and the read data goes
straight into a register beside the macro. The BIST inputs are tied off and
``A_DLY`` and ``B_DLY`` are tied to 1.

At the slow corner the macros' clock to output is 5.1 ns (256x16) and 6.6 ns
(512x32) against the 8.333 ns period, and their input hold is up to 1.03 ns.
A macro clock pin driven ahead of the registers around it by at least 0.9 ns
at the slow corner covers the data hold with a register clock-to-output of
about 0.35 ns and gives the read path more margin. Where the clock tree does
not hold that lead, a delay cell is placed on each macro input whose hold
needs one. The macros' clock pins hang on short branches of their own, and
the flow repairs hold at every macro input at both corners.

Each macro has its own grid of Metal5 straps at a pitch of 40 um or less,
laid out relative to the macro, joining its Metal4 ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins. ``VDDARRAY!`` covers only the upper 83 um (256x16) or 166 um
(512x32) of a macro, so a core strap pitch could miss it.

Clock gating and scan
---------------------

Every register group sits behind the ``clock_gate`` wrapper
(``sg13g2_slgcp_1``, with ``scan_en`` as the test enable), in two levels: one
unit gate for each lane and each shared unit, and group gates beneath them
(stage data on the stage valid, each context on its write enable,
configuration on its write strobe). A lane's stage valid and sof flops from L1
on sit on the lane's unit gate, so that a stage never holds a stale valid when
traffic stops. The input register's valid and sof flops run on the free clock
and take a new value every cycle; its pixel and class flops are gated by the
raw ``pixN_valid`` on the free clock.

All flops become scan flops in the flow. Chains stay within one clock domain,
hold at most about 600 flops each, and never end on a synchronizer's first
stage. ``scan_in[15]`` and ``scan_out[15]`` carry the ring domain's chain;
the other fifteen carry the core domain.
