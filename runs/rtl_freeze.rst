RTL freeze
==========

The RTL is frozen at commit e6cc652. From here on every RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
here.

The last changes before the freeze came from the placed timing report
(multiply select, packer and descriptor fill, commit 491eaf4) and from the
check of the documents against the RTL (a core reset during a read's data
slots, commit e6cc652). At the freeze the bench passes all 12 runs, mutants
are caught 29 of 30 and 20 of 20, and coverage is 100% of lines and
branches (run on commit e6cc652 with the testbench of commit aaddc3f).

Outline
-------

The outline follows from the standard-cell area of the scan-inserted
netlist, read by ``scripts/check_floorplan.tcl`` on the floorplan database
of the frozen RTL (``flow/outline.tcl`` derives the same figures).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after scan replacement
     - 707,184 um2
   * - Eight macros
     - 832,683 um2
   * - Core at 52% starting utilization
     - 2,184.48 x 1,357.02 um (2,964,383 um2), at (11.52, 11.34)
   * - Die, north edge 1.6 times the depth
     - 2,207.52 x 1,379.70 um
   * - Starting utilization after rounding to sites and rows
     - 51.95%

``flow/config.mk`` holds these figures as ``DIE_AREA`` and ``CORE_AREA``.

Changes after the freeze
------------------------

Each change below has its reason. The bench, coverage and mutants were run
again after them (``runs/signoff_v3.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Files
   * - The ring frame carries a CRC-8 check and a stop slot, a write is issued
       only for an intact frame, and a node arms after 64 zeros following its
       reset
     - review case 14: a frame cut by an upstream ring reset executed a
       damaged write
     - ``ring_node.sv``, ``karri_pkg.sv``
   * - Only the core reset clears the configuration handshake, and the held
       direction, address and data change only for an access that owns them
     - review case 12: a ring reset could cut or invent a configuration
       write
     - ``ring_node.sv``, ``karri_cmp.sv``
   * - A lane's unit gate closes whenever the lane is empty and sees no pixel,
       with the input register on the free clock
     - the first whole sign-off run: idle standard-cell power 23.6% of full
       load against 15%, because the gates of enabled idle lanes stayed open
     - ``lane.sv``, ``lane_input.sv``
   * - A cleared enable opens the lane's gate until the framer has forgotten
       its last frame
     - a directed simulation of the change above: after an enable was
       cleared and set again on an idle lane, the first pixel without sof
       set the sof-error bit
     - ``lane.sv``, ``lane_framer.sv``
   * - Every output that rate control or the merger reads leaves the lane from
       a register on the unit gate, loaded after the isolation. Row start is
       loaded from the framer's decision at L0.
     - the whole sign-off run before the ECO: setup -0.948 ns at slow from
       each lane's ``unit_enable`` through the isolation gates across the
       block into rate control (see Registered outputs to the shared units)
     - ``lane.sv``, ``lane_framer.sv``, ``merger.sv``

Review cases 11 and 13 needed no RTL change: a row already needed a free
descriptor entry for each word, and the protected registers already looked
at the enable bits as written and at the empty flags.

Registered outputs to the shared units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run on the routed database before the ECO missed setup at
slow by 0.948 ns on five endpoints in rate control (*Second sign-off: checked
ring, idle lane gate, new grid and tree*, sections Sign-off on the database
before the ECO and Whole sign-off run before the ECO). The worst path starts
at the ``unit_enable`` flop of lane 3, which drove the isolation gates at the
end of the lane, and crosses the block unregistered into rate control:

.. code-block:: text

   g_lane[3].lane_inst/unit_enable$_DFF_PN0_/Q   fanout 8  0.24 pF  slew 1.53  delay 1.39   4.98 ^
   g_lane[3].lane_inst/_12917_/Y (nand2_1)        0.11 pF  slew 1.19  delay 1.66   6.65 v
   ...
   rate_control_inst/hold16383/X (dlygate4sd3_1)                      delay 0.64  11.96 ^
   rate_control_inst/hold16384/X (dlygate4sd3_1)                      delay 0.64  12.66 v
   rate_control_inst/g_lane[3].hold_q$_DFFE_PN0P_/D                               12.77   slack -0.95

The same isolated outputs also drove the enables of rate control's clock
gates and the merger's arbitration. Each of them is now a register on the
lane's unit gate, loaded after the isolation, so every net that crosses the
block starts at a flop of its own. The registers load zero while the lane is
empty and takes no pixel, so they hold zero whenever the unit gate is closed.
The unit gate's enable is unchanged, and an idle lane still stops its clock.

The row start register is loaded from the framer's decision at L0, so rate
control still sees the row start with the row's first pixel in L1, and the
new exponent is in place for that pixel's round and shift. The other outputs
reach the shared units one cycle later than before.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Before
     - After
   * - row start, lane to rate control
     - with the row's first pixel in L1
     - unchanged
   * - closed row and its length, fill, descriptor count, lane to rate
       control
     - in the cycle in which the lane's registers change
     - one cycle later
   * - exponent, rate control to the lane's round and shift
     - from a flop, in place for the row's first pixel
     - unchanged
   * - descriptor valid and data, lane to merger (row 0 of lane 0 in the
       golden case)
     - visible after edge 10, header beat after edge 17
     - visible after edge 11, header beat after edge 18
   * - pop, merger to lane
     - from a flop
     - unchanged

A rate decision now sees the lane as it stood in the cycle in which the row's
first pixel is in L0, one cycle earlier than before. The rule itself is
unchanged, and the specification (section Rate control) and the reference
model's rate rule name that cycle. A decision can differ from the old one only
when a row closes, or the fill or the descriptor count crosses a mark, in
exactly that cycle. The exponent of every row in all twelve bench runs (11,028
rows) was logged in RTL simulations before and after the change, and the two
lists match row for row.

The merger already held a lane off for two cycles after popping it. The
registered head shows the popped descriptor in the first of them and the next
descriptor after the second, so that hold is now exactly what is needed, and
no descriptor is taken twice or passed over, also when one lane alone has
rows. The pop still acts on the FIFO's own valid inside the lane.

Every other signal from one unit into another leaves its unit from a flop: the
exponent, the merger's pop and bank reads, the stream FIFO's push and credit,
and the configuration registers' enables, tables and clear pulses. Four of
them reach a clock-gate enable through logic in the receiving unit and were
left as they are: the lane enable reaches the framer's count gate through the
frame start decode, the pop reaches the descriptor FIFO's gate, the clear
pulses reach the lane's status gate, and the push reaches the stream FIFO's
gates, each of the last three through one OR or AND gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - logic cells after synthesis, buffers and ties aside
     - 37,690
     - 38,167
   * - flops after synthesis
     - 6,678
     - 6,938 (65 more in each lane)
   * - clock gates
     - 210
     - 210
   * - flops behind a clock gate, gate-share script on the synthesized
       netlist
     - 6,647 of 6,678 (99.5%)
     - 6,907 of 6,938 (99.6%)
   * - ``signoff run --only lock,design,bench``
     - pass, ``bench_frame_cycles`` 32,771
     - pass, 16 of 16 items, ``bench_frame_cycles`` 32,771
   * - ``signoff run --only coverage,mutants``
     - 100% of lines and branches, mutants 30 of 30 and 20 of 20
     - 752 of 752 lines, 323 of 323 branches, mutants 30 of 30 and 20 of 20
   * - ``make model-test``, ``make xprop``
     - pass
     - 32 passed, 5 passed

The before figures of the bench, coverage and mutants are those of the whole
sign-off run. The flow was not run past synthesis, so the new paths' setup
slack, the placement, the scan chains and the idle and partial power were not
measured. From the synthesized area and the scan replacement of the 260 new
flops, starting utilization is estimated to rise from 52.08% to about 52.7%,
inside the floorplan check's band of 1% around 52%.

Release 1.3: parallel compares in the predictor and the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's worst setup path (+0.585 ns at 8.333 ns) was lane 3's
quantizer output into the predictor's L4 register, and the descriptor fill
was within 0.46 ns in the closure record's table by class. At 7.143 ns both
classes are short by more than the 1.19 ns that the faster grade takes. Two
changes restructure logic inside a stage. Neither moves a register, so the
pipeline, its latencies and the context loop stay as they are.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Files
   * - The median edge detector compares the northwest neighbour with west
       and north directly, side by side with the west and north compare,
       instead of with their maximum and minimum after it
     - the compare of northwest against the maximum waited for the
       west-north compare and its multiplexer, which put three compares and
       two multiplexers in series in L4
     - ``lane_predictor.sv``
   * - The descriptor FIFO forms the fill with and without the head's length
       released, each plus 0, 1 and 2 words, and the pop and the word count
       select among them. The free pointer adds the head's length only on a
       pop.
     - the pop from the merger and the 16-to-1 head multiplexer were in
       series with the subtract and the add
     - ``lane_descriptor_fifo.sv``

Each module was proven equal to its release 1.2 version, register for
register, with Yosys (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``, ``equiv_status -assert``, the clock gate cell modelled as
an AND of the clock with its enables). The predictor gave 325 of 325
equivalence cells proven and the FIFO 1,262 of 1,262. The same proof on a
copy of the FIFO in which the pop with one word added two failed with 10
unproven cells.

.. list-table:: T1 is the release 1.2 RTL and T2 this RTL, both with the flow
   at 7.143 ns, at the slow corner with the placement or global route estimate
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - setup after the tree's repair
     - -0.192 ns (one endpoint, a chain of 25 repair buffers, see
       ``runs/speed_grade.rst``)
     - +0.140 ns
   * - multiply class after the tree's repair
     - +0.076 ns
     - +0.218 ns
   * - descriptor FIFO class after the tree's repair
     - +0.160 ns
     - +0.198 ns
   * - lane area after synthesis (lane 1)
     - 192,938 um2
     - 193,565 um2
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - --
     - pass: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 items
