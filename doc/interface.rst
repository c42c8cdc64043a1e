Karri-CMP interface
===================

From outside, Karri-CMP is four pixel ports and one output stream on ``clk``,
and one node of the register ring on ``ring_clk``. This guide gives what you
see at those ports and in the registers, with the timing and the outcome of
every case, so that you can write a testbench or a driver from it. The formats
of pixels, packets, ring frames and registers are given in the Karri-CMP
specification (sections Frame and pixel format, Packet format, Register ring
and Register map) and are not repeated here.

Cycle counts are rising edges of ``clk`` unless ``ring_clk`` is named. An edge
*samples* an input when it takes the value that the input has just before it.
Everything here holds in the func mode, with ``scan_en`` and ``test_mode``
low.

Pixel ports
-----------

The four lanes are independent, and each has its own port (``pixN_valid``,
``pixN_sof``, ``pixN_class``, ``pixN_data``). The port has no ready signal. A
lane takes a pixel at every edge that samples ``pixN_valid`` high, so it can
take one pixel in every cycle, and gaps of any length are allowed.
``pixN_sof``, ``pixN_class`` and ``pixN_data`` are ignored in a cycle with
``pixN_valid`` low. A sof without valid is therefore no sof.

Frames
~~~~~~

A lane that is enabled and not inside a frame starts a frame with the first
pixel that carries ``pixN_sof``. That pixel is pixel (0, 0). The lane counts
256 columns and 128 rows from it, and the frame ends with pixel (255, 127).
The lane's bit in ``STATUS`` shows it inside a frame from the sof pixel until
the frame ends.

The first frame that a lane starts after a core reset has frame number 0.
Every later frame start of that lane adds one, modulo 256. A sof that the lane
does not take, because its enable is clear, does not count.

The table gives what a lane does with each pixel that it samples.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Lane state
     - Pixel
     - Result
   * - not inside a frame, enable set
     - sof
     - Starts a new frame. The pixel is coded as pixel (0, 0).
   * - not inside a frame, enable set
     - no sof
     - Dropped. If it is the first pixel after a completed frame and the
       enable has stayed set since, the sof-error bit is set (missing sof).
       Otherwise nothing is flagged. The lane drops pixels until the next
       sof.
   * - not inside a frame, enable clear
     - any
     - Dropped without a flag.
   * - inside a frame
     - no sof
     - Coded as the next pixel of the frame.
   * - inside a frame
     - sof (early sof)
     - Ends the frame. The row in progress is closed with the words coded so
       far and both the truncated and the sof-error flags, and the sof-error
       bit is set. If the sof comes where column 0 of a row is due, no row is
       in progress and no packet is sent. The sof pixel then starts a new
       frame if the enable is set, and is dropped otherwise.
   * - inside a frame, after a truncation
     - no sof
     - Counted but not coded. No packet is sent for the rest of the frame.
   * - inside a frame, after a truncation
     - sof (early sof)
     - Ends the frame and sets the sof-error bit, with no packet. The pixel
       starts a new frame if the enable is set.

Lane enable
~~~~~~~~~~~

The enable bits in ``CTRL`` act only at a frame start. Setting the enable of a
lane changes nothing until the lane's next sof, and pixels before that sof are
dropped without a flag. Clearing the enable lets a lane that is inside a frame
finish that frame. Its rows in flight and in the bank are still coded and
sent, after which the lane reports empty. A lane that is between frames when
its enable is cleared takes nothing more. The exact edge at which a ``CTRL``
write counts against a sof is given in `Where requests meet`_.

Note that a lane stays inside its frame, and is never empty, until its source
sends the rest of the frame or a new sof. A protected register can't be
written until then. Once every enable bit is clear and every lane is empty,
the protected registers can be written at once, and no further pixel is
needed to settle the enable or the empty bits.

A lane that is empty and sees no pixel stops its clock and holds its outputs
to the shared units at zero, whether its enable is set or not. You do not see
this at the ports. The input register runs on the free clock, so the first
pixel after an idle spell is taken at the edge that samples it, and the lane's
clock starts in the next cycle.

Reset
~~~~~

While ``rst_n`` is low, every pixel is ignored. Counting from the first rising
edge of ``clk`` after ``rst_n`` rises as edge 1, the core leaves reset at edge
2, and edge 3 is the first edge at which it acts.

A core reset clears the lanes, the banks, the descriptors, the output FIFO and
every register, so every lane comes back disabled and empty, and takes no
pixel. After a reset a lane takes pixels only once ``CTRL`` has been
written and the lane's next sof has arrived. The exponents restart at 0 and
the frame numbers at 0.

The synchronizer can count from the next edge when ``rst_n`` rises within the
setup or hold window of an edge. In a testbench, change ``rst_n`` away from
the rising edge of ``clk`` (on the falling edge, for example) to get the counts
above exactly.

Output stream
-------------

Handshake
~~~~~~~~~

* A beat is transferred at every edge that samples ``out_valid`` and
  ``out_ready`` both high.
* Once ``out_valid`` is high it stays high, with ``out_data`` and ``out_last``
  unchanged, until the beat has been transferred. A core reset is the only
  exception. It drops ``out_valid`` at once, and the beat is not transferred.
* ``out_valid`` does not wait for ``out_ready``. You may change ``out_ready``
  in any cycle and hold it low as long as you need.
* ``out_ready`` reaches only the registers of the output FIFO, so there is
  no combinational path from ``out_ready`` to any output.
* ``out_data`` and ``out_last`` carry no meaning while ``out_valid`` is low.
* ``out_valid`` is low from the assertion of ``rst_n`` until after edge 3
  that follows its release.

Packets and their order
~~~~~~~~~~~~~~~~~~~~~~~

Every closed row gives exactly one packet, a header beat followed by its
payload beats, with ``out_last`` high on the final beat. Packets never
interleave, but beats of one packet can be separated by cycles with
``out_valid`` low. The merger reads one bank word per cycle, so a payload
beat of two words takes two cycles and the one-word last beat of an odd
length takes one.

Within one lane, packets leave in the order in which the rows were closed,
which is row order within a frame and frame order across frames. A truncated
row, whether cut by an overflow or by an early sof, is the last packet of its
frame from that lane. The rows after it have no packet, and you can tell which
ones are missing from the row numbers in the headers.

Among the lanes, the merger goes round-robin over the lanes that have a closed
row waiting, one whole packet at a time. After a core reset it looks at lane 0
first. After a packet of lane n it looks at lanes n + 1, n + 2, n + 3 and n,
modulo 4, and takes the first one with a row waiting. When every lane has rows
waiting you see the lanes in the order 0, 1, 2, 3, 0 and so on. A lane that
has been disabled keeps its turn until its last row has been sent.

Latency
~~~~~~~

The table counts from edge 0, the edge that samples the last pixel of a row,
for a row of one lane while the merger is idle, the output FIFO is empty and
``out_ready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - last word of the row written to the bank
     - 10, or 11 when two words fall due together
   * - descriptor visible to the merger
     - after edge 11
   * - header beat on ``out_valid``
     - after edge 18, so edge 19 can transfer it
   * - payload beat of two words on ``out_valid``
     - 2 cycles after the beat before it, the header beat for the first
   * - one-word last beat of an odd length
     - 1 cycle after the beat before it, which is the header beat for a
       length of 1

The figures up to the two-word beats were measured in an RTL simulation
with the kit's functional SRAM models, on row 0 of lane 0 in the golden case
(every lane at full rate, ``out_ready`` held high), where the merger starts
at lane 0. The one-word last beat is pushed as soon as its word is read,
because the merger pushes a beat when its second word arrives or when the
word is the last one of an odd length. The lane
registers its outputs to the shared units, so the merger sees a descriptor one
cycle after the lane's FIFO holds it. The lane part is fixed by its pipeline.
The merger part grows while other lanes' packets are being sent or the output
FIFO is full.

The latencies in cycles are the same in the 140 MHz grade, which changes only
the clock period. Release 1.3 restructured logic inside the predictor's L4
stage and the descriptor FIFO's fill without moving a register, so the table
holds for both grades. It was not measured again for release 1.3. In ns, edge 10 is 83.3 ns after edge 0 at 120 MHz
and 71.4 ns at 140 MHz.

Output FIFO
~~~~~~~~~~~

The stream leaves through an output FIFO of 8 beats beside the pins. The
merger starts a bank read only when it has reserved a FIFO entry for the beat,
so a full FIFO never loses or reorders a beat. If ``out_ready`` stays low, the
FIFO fills with 8 beats and the merger waits. When ``out_ready`` rises again,
up to 8 beats leave in consecutive cycles. While ``out_ready`` stays low the
banks fill, the rate loop raises the exponents, and finally the lanes truncate
rows as the Karri-CMP specification describes in section Overflow.

Register ring
-------------

This block is one node of the ring. A bit that enters on ``ring_in`` leaves on
``ring_out`` one ``ring_clk`` cycle later, and the node changes only the
fields that the Karri-CMP specification names in section Register ring. The
line is low between frames.

Frame timing
~~~~~~~~~~~~

A frame takes 72 ``ring_clk`` cycles (3.6 us), and the next frame may start
in the cycle right after slot 71. No idle cycle is needed between frames.

The node executes a frame that reaches it with hop count 0 and done clear.
Its *issue point* is the ``ring_clk`` edge that samples slot 14 of a read or
slot 63 (the stop slot) of a write. A write is issued only if the frame is
intact at the node, that is, its check ends at 0 and its stop slot is 1. A
read is issued before its check has arrived, because it changes nothing. From
the issue point the request crosses to the core, which executes it in one
``clk`` cycle, and the answer crosses back. The answer is in place before the
node sends slot 21 of a read or slot 70 of a write. So when you see status 1
in slots 70 and 71 the access has been executed, and an access in the next
frame, even a read of the register just written, sees its effect.

What you see
~~~~~~~~~~~~

Every node decrements the hop count as the frame passes, the executing node
included. The hop count that returns to you is therefore the one you sent
less the number of nodes passed, modulo 16. The check and the stop slot
return as you sent them, so the returned check does not cover the data of a
read.

.. list-table::
   :header-rows: 1
   :widths: 28 8 20 22 22

   * - Case
     - done
     - Data slots
     - Slots 21 and 22
     - Slots 70 and 71
   * - read executed
     - 1
     - register value
     - 1
     - 1
   * - write executed
     - 1
     - as sent
     - 0
     - 1
   * - read refused
     - 1
     - 0
     - 2
     - 2
   * - write refused
     - 1
     - as sent
     - 0
     - 2
   * - read, core in reset
     - 1
     - 0
     - 3
     - 3
   * - write, core in reset
     - 1
     - as sent
     - 0
     - 3
   * - read, frame not intact
     - 1
     - as for an intact read
     - as for an intact read
     - 0
   * - write, frame not intact
     - 1
     - as sent
     - 0
     - 0
   * - no node executed the frame
     - 0
     - as sent
     - 0
     - 0

The node sets done at slot 5, before the check has arrived, and answers a read
in slots 21 and 22 as usual. A frame that is not intact shows 0 in slots 70
and 71 in every case, a core reset included. Discard the data of such a read,
and send the access again.

A frame that is on the line while this node is in ring reset is cut. The node
drives ``ring_out`` low from the assertion of ``ring_rst_n``, so the next node
and you see the rest of the frame as zeros, and its status is lost. A frame
cut upstream of its executing node arrives there with its stop slot at 0, so
it is not intact and a write in it is not executed. A write that this node
issued before its own ring reset is still executed (see `Ring reset`_).

Ring reset
~~~~~~~~~~

While ``ring_rst_n`` is low, ``ring_out`` is low and ``ring_in`` is ignored.
Counting from the first rising edge of ``ring_clk`` after ``ring_rst_n`` rises
as edge 1, the node leaves reset at edge 2, and edge 3 is the first edge that
samples ``ring_in``. The node must then arm before it takes a frame. Until it
has sampled ``ring_in`` low at 64 consecutive edges, it keeps ``ring_out``
low, and a 1 on ``ring_in`` starts the count again. With ``ring_in`` low from
edge 3, the node arms at edge 66, and edge 67 is the first that can sample a
start bit. A frame sent earlier is dropped whole and nothing of it returns.
Keep ``ring_in`` low for at least 70 ``ring_clk`` cycles after you release
``ring_rst_n``, plus one cycle for each node in the ring before the last.

No frame holds more than 62 zeros in a row, so a node that leaves reset while
a frame passes never arms inside that frame.

A ring reset alone clears only the node's frame logic. The core keeps coding,
and the registers and the request handshake to the core are left as they are.
An access issued before the reset therefore completes in the core with the
address and data it was issued with, and no access is repeated or made up.
The frame that carried it is cut, so its status is lost. After a ring reset
during an access, read the register back to learn whether a write took
effect.

Registers
---------

Reset values
~~~~~~~~~~~~

Every register reads as below after a core reset, with ``CONTEXTS`` at 8 as
the block is built. A ring reset alone changes none of them.

.. list-table::
   :header-rows: 1

   * - Register
     - Value read
   * - ``CTRL``
     - 0x0000_0000
   * - ``STATUS``
     - 0x0000_00F0 (every lane empty)
   * - ``EXPONENT``
     - 0x0000_0000
   * - ``ID``
     - 0x4B43_0801
   * - ``RATE``
     - 0x0870_001C
   * - ``FILL_MARKS``
     - 0x0080_0180
   * - ``RECIP0`` to ``RECIP7``
     - 0x0000_8000

Accesses and refusals
~~~~~~~~~~~~~~~~~~~~~

A read returns the register as it stands in the ``clk`` cycle in which it is
executed, and a write takes effect at the end of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Access
     - Condition
     - Status
   * - read of a mapped register
     - always
     - 1
   * - write of ``CTRL`` or ``STATUS``
     - always
     - 1
   * - write of ``RATE``, ``FILL_MARKS`` or ``RECIPn``
     - every enable bit clear and every lane empty
     - 1
   * - write of ``RATE``, ``FILL_MARKS`` or ``RECIPn``
     - an enable bit set or a lane not empty
     - 2
   * - write of ``RECIPn`` with bits 15:0 above 0x8000
     - always
     - 2
   * - write of ``EXPONENT`` or ``ID``
     - always
     - 2
   * - read or write of an unmapped address (0x06, 0x07, 0x10 to 0xFF)
     - always
     - 2
   * - any access
     - core reset seen by the ring node
     - 3

A refused write changes nothing, even when its value equals the register's.
Bits 31:16 of a ``RECIPn`` write are ignored like every unlisted bit, so
0x0001_8000 is accepted as 0x8000. Apart from the reciprocal limit, the
values of a protected write are not checked. With ``e_min`` above ``e_max``,
the rate loop applies the lower bound last, so the exponent is ``e_min``.

Sticky bits and their clearing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow bits (11:8) and sof-error bits (15:12) of ``STATUS`` are set by
their events and stay set until you write 1 to them or the core is reset.
Writing 0 to a sticky bit leaves it as it is, and writes to the frame and empty
bits (7:0) are ignored. A lane's overflow bit is set whenever one of its
rows is truncated for lack of bank space or descriptor entries. Its sof-error
bit is set by every early sof and by the first pixel without sof after a
completed frame. The pixels dropped after that one set nothing, so a bit
cleared meanwhile stays clear until the next error.

When to write
~~~~~~~~~~~~~

``CTRL`` can be written at any time and acts at each lane's next sof.
``RATE``, ``FILL_MARKS`` and the reciprocals can be written only while every
lane is disabled and empty, so a new value always applies from the start of a
frame. To change them, clear ``CTRL``, let every source finish its frame,
read ``STATUS`` until bits 7:0 show 0xF0, write the tables, and
set ``CTRL`` again.

Where requests meet
-------------------

The table gives, for every place where two requests can meet on one address
or resource, the outcome, or says that the order is free. Where it is free,
either outcome is correct, and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Place
     - Requests
     - Outcome
   * - line buffer
     - read of column x (port B) and write of column x (port A)
     - Never on one word. A pixel reads its column two cycles before it
       writes it, the next row reads that column at least 256 pixels later,
       and a row 0 pixel, the only kind that an early sof can bring in
       sooner, does not read.
   * - bank
     - lane write (port A) and merger read (port B)
     - Never on one word. The merger reads only words of rows whose
       descriptor has been pushed, and a word is free for writing only after
       the merger has read the whole packet that holds it. Words at
       different addresses are written and read in the same cycle.
   * - bank fill and descriptor FIFO
     - a row needs a word at fill 512, or a close with the FIFO at 15, while
       a packet is freed in the same cycle
     - The check uses the fill and the count as they stand at the start of
       the cycle, so the row is truncated.
   * - descriptor FIFO
     - push and pop in one cycle
     - Both take effect.
   * - context store
     - two pixels close behind each other select one context
     - The later pixel sees the earlier one's update, with no stall.
   * - bank write register
     - a row's last full word and its padded last word in one cycle, or at
       an early sof the old row's padded last word and the new frame's first
       word
     - Both are held and written in consecutive cycles, in order.
   * - merger
     - several lanes with rows waiting
     - Round-robin as in `Packets and their order`_. A row whose descriptor
       is pushed within a few cycles of a choice joins that round or the
       next. That order is free.
   * - output FIFO
     - a beat written by the merger and a beat leaving in one cycle
     - Both take effect. The merger never writes a full FIFO.
   * - ring access and core reset, before
     - ``rst_n`` falls after the ``ring_clk`` edge that samples slot 70
     - The status stands (1 or 2). The reset then clears what a write
       changed.
   * - ring access and core reset, during
     - an edge from the one that samples slot 5 up to the issue point comes
       while ``rst_n`` is low or is one of the first two ``ring_clk`` edges
       after ``rst_n`` rises
     - Status 3. The core never sees the access.
   * - ring access and core reset, in flight
     - ``rst_n`` falls after the issue point and before the edge that
       samples slot 70
     - Status 3 in slots 70 and 71. A read may still show 1 or 2 in slots 21
       and 22. Discard its data. The core reset clears the handshake in both
       domains, so the access is never executed after the reset, and a write
       executed just before it is cleared by it. If
       ``rst_n`` falls at the edge that samples slot 70, the order is free
       (status 1 or 2, or 3).
   * - ring access and core reset, after
     - slot 5 sampled at the third ``ring_clk`` edge after ``rst_n`` rises
       or later
     - Executed normally, against the reset values. The core leaves reset
       before the ring node stops answering status 3.
   * - ring reset alone
     - an access in flight
     - The frame is cut and its status is lost. A write whose issue point (the
       edge that samples slot 63) came before ``ring_rst_n`` fell is
       executed, and a write cut before it is not. If ``ring_rst_n`` falls at
       that edge, the order is free. Read the register back.
   * - ring reset alone
     - pixels and the stream
     - No effect. The core keeps coding and sending.
   * - core reset alone
     - frames for other nodes
     - They pass unchanged except for the hop count. Frames for this node
       get status 3 while the ring node sees the reset.
   * - core reset
     - a beat on the stream
     - ``out_valid`` falls without a transfer, and the packet in progress is
       cut. Drop a partial packet at a core reset. The first packet after it
       begins with a header.
   * - protected write and lane state
     - a lane becomes empty in the cycle in which the write is executed
     - The check uses the enables and empty bits as they stand at the start
       of that cycle, so the write is refused. A retry is accepted.
   * - protected write and lane state
     - a lane starts a frame
     - Cannot meet. An accepted protected write needs every enable clear,
       and a disabled lane starts no frame. The ``CTRL`` write that cleared
       the last enable came at least one ring frame (72 ``ring_clk`` cycles)
       earlier, by which time every lane bit has settled.
   * - ``CTRL`` write and sof
     - a sof sampled near the edge at which ``CTRL`` takes the written value
     - A sof sampled before that edge sees the old enable, and a sof sampled
       at the second edge after it or later sees the new one. For a sof
       sampled at that edge or the next, the order is free.
       Seen from the ring, a sof sampled before the issue point sees the old
       enable, and a sof sampled after the node sends slot 70 sees the new
       one.
   * - ``CTRL`` write and a lane inside a frame
     - the enable is cleared while the lane is coding
     - The lane finishes its frame. The enable counts again only at the next
       sof.
   * - ``STATUS`` sticky bit
     - a write of 1 and an event that sets the bit, in one cycle
     - Setting wins. The bit reads 1 afterwards.
   * - ``STATUS`` read
     - an event at the edge that ends the read's cycle
     - The read returns the value before the event. The next read shows it.
   * - register, two ring frames
     - a write and a read of one register in consecutive frames
     - The read returns the written value.
   * - both resets
     - any access or traffic
     - Everything is cleared, and no access is repeated or made up.
