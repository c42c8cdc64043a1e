Karri-CMP design review
=======================

The plan of Karri-CMP was reviewed before any design work. The reviewers had
only the requirements and the plan, and had no part in writing it. Each worked
concrete cases through the plan step by step, recomputed its budgets, and
reported only faults that a failing case could show. Ten faults were shown,
and a second reading of the plan, done the same way, added four more (11 to
14). The clock plan of release 1.2, which replaced the clock tree, was
reviewed the same way by one reader who had only the requirements and that
plan, and it showed six more (15 to 20). Each fix is now in the Karri-CMP
specification or in its floorplan and clock plan, under the section named in
the table, and each has a testbench run or a sign-off run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix in the Karri-CMP specification
     - Covered by
   * - 1
     - Each stage's valid flop was gated by the upstream valid. A source
       sends 300 pixels to lane 0 and stops. The L0 valid flop is not clocked
       after pixel 299, so it stays high and the lane codes pixel 299 again
       in every cycle. Row 1 closes 212 cycles later with only 44 of its
       pixels received, it is sent, and further rows follow. With no pixel
       arriving, the lane draws full-load power.
     - high
     - *Clock gating and scan.* The valid and sof flops of every stage are on
       the lane's unit gate, and only stage data sits behind the valid gate.
     - ``+test=burst`` (burst then silence, no further bank write or
       packet), ``+test=idle`` (idle power)
   * - 2
     - The plan had 8 descriptor entries. Rows of 31 words against a budget
       of 32, with the link at a quarter of the clock rate, back up by about
       2 words a row. The FIFO is full at 248 words, so the fill never
       reaches the high mark of 384 and the rate loop never steps up. Rows 95
       to 127 of every frame are lost. With the FIFO full the truncated row
       has no entry, so its words stay in the bank and go out as payload of
       the next frame's first packet.
     - high
     - *Bank and descriptors.* The FIFO has 16 entries, each with its start
       address. *Overflow.* The FIFO counts as full at 15, and the last entry
       is kept for the truncated row. *Rate control.* The exponent also steps
       up when the descriptor count is above the descriptor mark.
     - ``+test=budget`` (rows just under budget at quarter duty, no
       overflow), ``+test=overflow`` (stream stalled for 24 rows, truncated
       row closed, next frame aligned), ``+test=sof`` (early sof in mid-row)
   * - 3
     - The host writes ``CTRL`` = 0x3 to turn lanes 2 and 3 off during a
       frame. The plan isolated lane 2 at its next sof, while row 127 of the
       old frame was still in L1 to L11 and rows 121 to 126 waited in its
       bank. Isolation holds the descriptor outputs at zero, so these rows
       are never sent, the bank never drains and the lane never reports
       empty. Every later reciprocal write is refused until a core reset.
     - high
     - *Lane enable and isolation.* A cleared enable only stops the lane
       taking pixels from its next sof. Isolation and the unit gate close
       once the lane reports empty.
     - ``+test=disable`` (lanes 2 and 3 off in mid-traffic, every row of the
       frame delivered, then a reciprocal write accepted), ``+test=partial``
   * - 4
     - The host makes three accesses, the last a write of 0xF to ``CTRL``,
       so both toggles of the handshake are 1. A core reset alone clears the
       core's copy to 0, and after the reset the core sees the ring's
       toggle differ and executes the held write again, enabling every lane.
       A ring reset alone clears the ring side instead, and the core
       executes the cleared buses as a write of 0 to address 0, disabling
       every lane.
     - high
     - *Resets.* Either reset clears both sides of the handshake, each side
       through a synchronizer in its own domain. The ring node refuses an
       access with status 3 from a ring-domain copy of the core reset.
     - ``+test=reset`` (each reset alone after an odd and an even number of
       accesses, in mid-traffic, and an access in the first cycle after each
       reset ends)
   * - 5
     - The VDDARRAY! pin of each SRAM covers only the upper 83 um of the
       136.97 um high 256x16 macro and the upper 166 um of the 219.77 um high
       512x32 macro. A Metal5 strap pitch taken from the IR-drop budget, above
       80 um, can leave that band without a strap, and the array supply of
       the macro is open.
     - high
     - *Memories.* Every SRAM has its own grid of Metal5 straps at a pitch of
       40 um or less, placed relative to the macro.
     - sign-off grid and macros checks and LVS on the first routed database
   * - 6
     - The plan had the ring node write read data and status into the frame
       as it passes, with one flop of delay. The last address bit of a read
       passes at slot 14, but the answer needs a synchronizer crossing each
       way and one core cycle, about 5 ring cycles. At slot 15 the node has
       nothing to write.
     - medium
     - *Register ring.* A gap of 8 slots follows the address and another
       follows the data, with the status in slots 21, 22, 61 and 62.
       *Crossing to the core.* An answer that is not back by the first status
       slot gives status 3.
     - ``+test=ring`` (back-to-back reads and writes, a read while the core
       is coding)
   * - 7
     - The content changes at row s so that every row from s on is over
       budget. The decision for row s + 2 judges row s and steps the exponent
       up. The decision for row s + 3 judges row s + 1, still coded at the old
       exponent, and steps again. One need gives two steps, and the error
       bound becomes twice what the link needs.
     - medium
     - *Rate control.* After a decision that changes the exponent, the next
       decision keeps it.
     - ``+test=rate`` (step in image content, one step per need),
       ``+test=golden`` (the reference model's rule, bit-exact)
   * - 8
     - Two residuals of 65,535 select one context right after a frame start.
       The context then holds A = 16 + 131,070 = 131,086 with C = 3, and
       since 3 x 2^15 = 98,304 is below A, no k in 0 to 15 meets
       C x 2^k >= A. A priority encoder that gives 0 and a model that
       saturates at 15 then code the next pixel of that context differently.
     - medium
     - *Frame and pixel format.* The Rice parameter k is 15 when no value
       qualifies, and every context resets to A = 16 and C = 1 at each frame
       start.
     - ``+test=burst`` (directed peaks right after a frame start),
       ``+test=golden``
   * - 9
     - With R = 0xFFFF and p = 0xFFFF at e = 0, q = 0xFFFE4001 >> 15 =
       0x1FFFC, which needs 17 bits and is cut to 0xFFFC. At e = 7 the
       32-bit sum wraps to 0x001E0001 and q = 0.
     - medium
     - *Register map.* A write of a reciprocal above 0x8000 is refused with
       status 2. *Frame and pixel format.* With R at most 0x8000, q fits in
       16 bits.
     - ``+test=disable`` (0x8000 accepted, 0x8001 and 0xFFFF refused),
       ``+test=ring`` (a reciprocal above 0x8000 refused)
   * - 10
     - With the SRAM clock pins only 0.5 ns ahead of the registers that
       drive them, hold at the SRAM inputs is about -0.27 ns at the slow
       corner (A_DIN hold 1.03 ns, register clock-to-output about 0.35 ns)
       and about -0.1 ns at the fast corner, on about 330 macro inputs.
     - medium
     - *Memories.* The SRAM clock leads its input registers by at least 0.9 ns
       at the slow corner, a figure derived from the Liberty tables, or one
       delay cell is budgeted on each macro input.
     - sign-off hold at every macro input at the slow and fast corners after
       the clock tree
   * - 11
     - Lane 0's descriptor FIFO is empty when ``out_ready`` falls at row 112.
       Rows 112 to 126 take 15 entries and row 127, truncated, takes the
       kept sixteenth. The next frame follows at once, and its row 0 is due
       to close "in that last entry", which is in use. The push either wraps
       the FIFO and loses 16 descriptors or overwrites row 127's record.
     - high
     - *Overflow.* A row needs a free entry for its first word. A frame
       whose first word finds all 16 entries in use is skipped whole, with
       no word and no descriptor, and the sticky overflow bit is set.
     - ``+test=stall`` (a stall across two frame starts)
   * - 12
     - The plan clears both sides of the ring handshake on either reset.
       A ring reset alone clears the request toggle at once, while the core
       sees the toggle and the reset through separate synchronizers, so it
       can take a new request with cleared fields. Cleared on the core side
       instead, a write strobe can be cut at the clock edge while the held
       write data is cleared, and a register is left partly written.
     - high
     - *Resets.* Only the core reset clears the handshake. A ring reset
       clears the node's frame logic, and the node takes no new access until
       the acknowledge matches its request.
     - ``+test=ringreset`` (a ring reset at every slot of a write)
   * - 13
     - An enable takes effect at the lane's next frame start. When the
       sensor has stopped after a complete frame, no frame start comes, the
       lanes stay enabled and every write of the reciprocals is refused.
       Read the other way (enable low and lane empty), a lane cleared in
       mid-frame counts as empty in a gap between rows, closes its gate and
       loses the rest of the frame.
     - medium
     - *Lane enable and isolation.* A lane between frames stops at once, a
       lane is empty only outside a frame, and the protected registers look
       at the enable bits as written and at the empty flags.
     - ``+test=reconfig``
   * - 14
     - The host writes 0xF to the lane enables of the second node in a ring.
       The first node's ring reset falls after 20 data bits, its ``ring_out``
       goes low, and the second node executes a write of 0 that disables
       every lane. A node released from reset in mid-frame can take a data
       bit for a start bit and decode a false access.
     - high
     - *Register ring.* A CRC-8 over the direction, address and data, and a
       stop slot of 1, and a write is issued only when both are right.
       *Resets.* A node takes no frame after its reset until it has seen 64
       zeros in a row, more than any frame holds.
     - ``+test=damaged`` (frames cut short at every slot, flipped bits, a
       release in mid-frame)

   * - 15
     - Clock plan of release 1.2. The balance step counted 0.15 ns for each
       ``sg13g2_buf_1`` of a delay chain, but a link that drives the next
       one gives 0.09 to 0.11 ns at the slow corner. A pixel input branch at
       1.3 ns, 1.875 ns before a 3.1 ns target, gets 12 links and lands at
       2.51 to 2.65 ns, up to 0.59 ns before the mean, outside the 0.5 ns
       port bar.
     - high
     - *Clock plan* (floorplan and clock plan). The step counts 0.16 ns a
       link, so that a chain falls short of the target rather than past it
       once legalized and routed, and runs up to four passes, each timed
       again. A first fix that counted 0.10 ns put lane 3's pixel input
       registers 0.68 ns after the mean at global route, and one at 0.14 ns
       0.77 ns after it, because the links gave 0.13 ns each on the global
       routes.
     - The flow's balance and latency report after the tree; sign-off's
       port skew at both corners in the release 1.2 whole run
   * - 16
     - A reach copy (a buffer copied among sinks more than 200 um away)
       adds a load to the net above it and nothing checks that net again,
       so a clock gate that already drives 8 loads would drive 9, over the
       kit's fanout limit. (The grouping itself holds every group to 8.)
     - medium
     - *Clock plan.* Every gate with more than four loads drives them
       through a buffer beside it, and buffers over 8 loads are split after
       the copies.
     - Sign-off's fanout limit on clock nets, release 1.2 whole run
   * - 17
     - ``sg13g2_slgcp_1`` is the only clock gate and has an X1 output. Eight
       buffer inputs alone (37 fF) give it a 0.246 ns edge at the slow
       corner and 0.171 ns at typical, over the 0.23 ns clock limit of the
       constraints and the 150 ps clock-pin bar. The plan buffered a gate
       only for distance (loads over 60 um away).
     - medium
     - *Clock plan.* A gate with more than four loads, or with loads over
       60 um away, drives them through a buffer beside it, and that buffer
       is sized with the tree.
     - Sign-off's clock-pin slew, release 1.2 whole run. The 0.23 ns clock
       limit itself was held by no check until ``make clock-slew``: the
       timer applies no ``-clock_path`` limit, and on the v13 database four
       lanes' unit gates drove 0.231 to 0.239 ns (``runs/clock_slew.rst``)
   * - 18
     - The SRAM lead is a plain difference of arrivals. The bank clock
       trunk shares no cell with the registers, so OCV applies to its whole
       latency, and a bank at exactly 0.9 ns fails ``DIN`` hold by 0.12 ns at
       the slow corner. The read path needs some lead too: at none, 0.46 ns
       is left after the 6.63 ns clock-to-output.
     - medium
     - *Memories* (specification) and *Clock plan.* Hold at every macro
       input is timed with OCV at both corners and repaired with delay
       cells where it falls short, and the read paths are timed for setup.
       The lead is reported, and the delay cells on macro inputs are
       counted by ``make hold-cells``.
     - Sign-off setup and hold at both corners and ``make hold-cells``,
       release 1.2 whole run
   * - 19
     - The clock limit of 0.23 ns at slow stands for 150 ps at typical only
       where the cell sets the edge, and leaves 1 ps. Where the wire sets
       it, as on the long SRAM branches, the edge does not shrink at
       typical.
     - low
     - None in the plan. The tree is sized to 0.15 ns at slow, and sign-off
       reads the clock-pin slew at typical itself.
     - Sign-off's clock slew, release 1.2 whole run
   * - 20
     - The scan-out buffer is placed beside the chain's last flop at
       stitching, and the scan end step can later end the chain on another
       flop up to 800 um away, so the buffer no longer sits beside it.
     - low
     - None. The buffer is ``sg13g2_buf_8``, which drives 800 um within the
       transition limit, and the chain end stays within 800 um of its pin.
     - Sign-off's transition and capacitance limits on the scan-out nets,
       release 1.2 whole run

One finding was noted that is not a fault. Partial-load power is about half
of full load plus half of the idle fraction, so idle power is aimed at 10% of
full load to leave a margin under the 58% limit for partial load.

Later work that changes the architecture is reviewed in the same way, and its
findings are added to this table.
