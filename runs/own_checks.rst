Own checks
==========

Sign-off judges most of Karri-CMP, but it does not shift the scan chains,
look for X after reset in the RTL, count the flops behind clock gates or
compare the power of the idle and partial workloads with the full one. Four
scripts of the project do that. You run them all with ``make own-checks``,
one at a time with the targets below, and each on its bad input with
``make own-faults``. Each prints one line per item and ends with
``N passed, N failed``, and it exits non-zero on any failure, including a
missing file or tool.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Passes when
   * - ``scan-sim``
     - ``scripts/scan_shift_sim.py``
     - database or netlist (``OWN_DESIGN``)
     - every chain returns its pattern after exactly its length, and every flop lies on one chain
   * - ``xprop``
     - ``scripts/xprop_reset.py``
     - ``rtl/``
     - no control output is X or Z after reset, and ``out_data`` is known on every beat of the first four packets
   * - ``gate-share``
     - ``scripts/gate_share.tcl``
     - database or netlist (``OWN_DESIGN``)
     - at least 90% of the flops sit behind ``sg13g2_slgcp_1``
   * - ``power-ratios``
     - ``scripts/power_ratios.py``
     - three sign-off power reports
     - idle at most 15% and partial at most 58% of the full standard-cell power

``OWN_DESIGN`` defaults to the final database, ``6_final.odb``. Until
routing exists, give the clock-tree database on the command line, as the
runs below did. Outputs go to ``build/own/``.

Scan shift
----------

The script writes the netlist from the database with OpenROAD's
``write_verilog`` and models every cell from the kit's Liberty with
``scripts/cell_models.py``, which turns each ``function``, ``ff``, ``latch``
and integrated clock gate into a small Verilog module with nonblocking
state. The kit's own cell models are not used, because in Icarus they lose
bits behind a clock tree until Q has a delay. The SRAMs use the kit's models
with ``FUNCTIONAL`` defined.

Each chain is traced from ``scan_out[k]`` back through buffers, inverters
and the scan input (``SCD``) of each flop until it reaches ``scan_in[k]``.
That gives its length and its inversion, and it shows a chain that is cut
or ends anywhere else. The bench then holds ``test_mode`` and ``scan_en``
high and both resets released, drives ``clk`` and ``ring_clk`` from one
40 ns clock, and shifts a pseudo-random stream into all sixteen chains for
twice the longest chain plus 16 cycles. After every edge it compares each
``scan_out[k]`` with the bit that entered its chain exactly ``length``
cycles before. A chain one flop shorter or longer than traced therefore
fails about half its bits.

The run on ``4_cts.odb`` (flow results of the clock-tree stage) took about
100 seconds:

.. code-block:: text

   netlist: 48556 instances, cells without Liberty model: RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
   chain  0:  428 flops, scan_in to scan_out
   ...
   chain 15:   61 flops, scan_in to scan_out
   PASS  chain  0: 428 flops, 447 bits out, 0 wrong
   ...
   PASS  chain 15: 61 flops, 814 bits out, 0 wrong
   PASS  every flop on a chain: 6492 flops, 6492 on a chain, 0 on none, 0 on two chains
   17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Domain
   * - 0, 3, 7, 11
     - 428
     - ``clk``
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - 429
     - ``clk``
   * - 15
     - 61
     - ``ring_clk``

The bad input is a copy of that netlist in which
``tests/faults/cut_scan_link.py`` ties the scan input of one flop low. The
run failed on the chain that holds it and on the flops behind the cut:

.. code-block:: text

   cut: SCD of \g_lane[1].lane_inst/descriptors.g_entry[11].entry[26]$_DFF_PN0_ taken off \g_lane[1].lane_inst/descriptors.g_entry[7].entry[25] and tied low, written to build/own/faults/scan_cut.v
   chain  3:  307 flops, problem: it reaches the constant 1'b0
   FAIL  chain  3: 307 flops, 568 bits out, 291 wrong, first at shift cycle 312, chain reaches the constant 1'b0
   FAIL  every flop on a chain: 6492 flops, 6371 on a chain, 121 on none, 0 on two chains, for example ...
   15 passed, 2 failed

Reset and X propagation
-----------------------

Icarus runs the RTL four-state, with the kit's SRAM models under
``FUNCTIONAL`` and the kit's standard-cell models for the clock gate cell.
The bench (``scripts/xprop_reset_tb.sv``) runs in functional mode with
``out_ready`` high. It asserts ``rst_n`` and ``ring_rst_n`` at 1 ns,
releases them at 201.5 ns and 231.5 ns, and runs 400 idle cycles of ``clk``
at 120 MHz beside ``ring_clk`` at 20 MHz. It then writes 0xF to ``CTRL``
with a ring frame of its own (hop 0, with its check byte), requires status 1
in the frame that comes back, and sends one row of 256 pixels on every lane,
with ``pixN_sof`` on the first. The four rows leave as four packets.

From 0.5 ns after the resets are asserted, the bench samples ``out_valid``,
``out_last`` and ``scan_out`` at every falling edge of ``clk`` and
``ring_out`` at every falling edge of ``ring_clk``, and counts each X or Z.
It checks ``out_data`` on every sample with ``out_valid`` high. The
``out_data`` item fails when fewer than four packets end (``out_last`` on a
valid beat) within 4,000 cycles after the rows, so it never passes without
beats to judge.

``make xprop`` on the RTL of commit 19f163d took under a second:

.. code-block:: text

   CTRL write 0xF answered with status 1 at 11250.0 ns
   one row of 256 pixels sent on each lane at 13384.4 ns
   220 beats in 4 packets after 454 cycles
   PASS  out_valid: 2079 samples, none X or Z
   PASS  out_last: 2079 samples, none X or Z
   PASS  scan_out: 2079 samples, none X or Z
   PASS  ring_out: 346 samples, none X or Z
   PASS  out_data while out_valid: 220 beats, none X or Z
   XPROP PASS
   5 passed, 0 failed

The earlier bench held every input idle, so no beat appeared. It printed
``PASS  out_data: no beat appeared, so out_data was not judged`` and counted
that line among its 5 passed, although ``out_data`` had not been checked.
The same RTL gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Idle bench
     - Bench with one row per lane
   * - control outputs (``clk`` samples)
     - 427, none X or Z
     - 2,079, none X or Z
   * - ``ring_out`` samples
     - 71, none X or Z
     - 346, none X or Z
   * - ``out_data`` on valid beats
     - not judged (0 beats), printed as a pass
     - 220 beats, none X or Z

``make own-faults`` applies two bad inputs to a copy of ``rtl/`` under
``build/own/faults/``, and requires the check to fail on the item named
below, not merely to exit non-zero.

.. list-table::
   :header-rows: 1

   * - Patch in ``tests/faults/``
     - Fault
     - Item that fails
   * - ``xprop_lost_reset.patch``
     - the stream FIFO's output beat register has no reset
     - ``out_last``
   * - ``xprop_frame_number.patch``
     - the packer's frame counter has no reset value
     - ``out_data``

Run on the same RTL, they printed:

.. code-block:: text

   FAIL  out_last: X or Z in 1623 of 2079 samples
   4 passed, 1 failed

   beat 1 at 13534.4 ns: out_data XxX0036000000000
   FAIL  out_data while out_valid: X or Z in 4 of 220 beats
   4 passed, 1 failed

The four failing beats of the second fault are the packet headers, whose
frame field is X. The control outputs stay known, so only the ``out_data``
item catches it. ``signoff run signoff/karri_cmp.toml --only faults``
still finds ``FAIL  out_last`` with the first patch (faults 1 of 1 passed).

Clock gate share
----------------

OpenROAD reads the database (or links a netlist against the kit's LEF),
finds every edge-triggered register with OpenSTA's ``all_registers`` and
walks its clock pin back through buffers, inverters and clock gates to a
port. A flop counts as gated when a ``sg13g2_slgcp_1`` lies on that path.

.. list-table::
   :header-rows: 1

   * - Database
     - Flops
     - Behind a clock gate
     - Share
   * - ``3_place.odb``
     - 6,492
     - 6,469
     - 99.6%
   * - ``4_cts.odb``
     - 6,492
     - 6,469
     - 99.6%

The 23 ungated flops, 15 on ``clk`` and 8 on ``ring_clk``, are the 14
flops of the seven reset and handshake synchronizers, the unit enable
register of each lane (which drives the lane's unit gate), the
``read_pending`` flag of each bank and the merger's ``desc_any_q``:

.. code-block:: text

   ungated:   15 flops clocked from port clk, such as config_regs_inst/req_sync_inst.meta_q$_DFF_PN0_
   ungated:    8 flops clocked from port ring_clk, such as core_reset_seen.meta_q$_DFF_PN0_
   PASS  gate share: 6469 of 6492 flops behind sg13g2_slgcp_1, 99.6% (at least 90%)

The bad input, ``tests/faults/gate_share_ungated.v``, has four flops, of
which only one is behind a clock gate:

.. code-block:: text

   ungated:    3 flops clocked from port clk, such as free_flop_0
   FAIL  gate share: 1 of 4 flops behind sg13g2_slgcp_1, 25.0% (at least 90%)

Power ratios
------------

The script takes the standard-cell power of each run as sign-off's
``power_mw`` less its ``macro_power_mw``, read from the ``report.json`` of
``signoff run signoff/karri_cmp.toml --only power -D workload=test=NAME
--out build/signoff/power-NAME`` for the runs ``workload``, ``idle`` and
``partial``. It fails on a missing file, a missing figure, a power check
that did not run, or a ratio over its limit.

Power needs a routed database, so this check has not run on the design
yet. The run without those reports failed as it should:

.. code-block:: text

   FAIL  full: cannot read build/signoff/power-workload/report.json ([Errno 2] No such file or directory: 'build/signoff/power-workload/report.json')
   ...
   0 passed, 3 failed

Its parsing was tested on reports written by hand in ``build/own/power/``
(a passing set, and one with ``macro_power_mw`` left out, which failed with
``has no figure macro_power_mw``) and on the committed bad input
``tests/faults/power_idle_high/``, in which idle standard-cell power is 23%
of the full workload:

.. code-block:: text

   FAIL  idle/full: 3.500 / 15.000 mW = 23.3% (at most 15%)
   PASS  partial/full: 7.200 / 15.000 mW = 48.0% (at most 58%)
   1 passed, 1 failed

What is not checked
-------------------

* The scan shift runs without delays, so it proves the connections and the
  shift order, not hold or lockup timing, which the timing checks cover. It
  drives both clocks from one source.
* The scan shift and the gate share have run on the clock-tree database
  only. Both must run again on ``6_final.odb`` once routing exists.
* The power ratios have not run on any simulated workload.
* The four-state check judges ``out_data`` on the first packet of each lane
  after one reset of both domains. Resets of one domain alone and in
  mid-traffic are covered by the testbench's ``+test=reset,ringreset`` run,
  which sign-off builds with Verilator, so two-state.

Floorplan and scan check on a bad input
---------------------------------------

``scripts/check_floorplan.tcl`` holds the placed design to the floorplan and
scan targets in CI. ``make floorplan-fault`` writes a copy of the database
after global placement with bank 0 mirrored (``tests/faults/flip_bank.tcl``),
so that its pins face away from the channel, and requires the check to fail
on it. Run on the CI's own database of commit aaddc3f, it printed:

.. code-block:: text

   Flipping g_lane\[0\].bank_inst.memory from R0 to MX
   FAIL  macro orientation: ... bank 0 (upper row) is MX with pins north
   FAIL  macro keep-outs: within 10 um of a macro (rows only, the cells are not legalized yet): 58 ...
   FAIL  SRAM grid: ... bank0 VDD gap 45.4 um; bank0 VSS gap 45.4 um
   check_floorplan: 3 failed

The chains are stitched only by the global placement hook
(``flow/global_place_after.tcl``, named by ``POST_GLOBAL_PLACE_TCL``). Until
commit e992634 the check printed a ``SKIP`` line and added no failure when
no ``scan_in`` reached a scan flop, so a placement whose hook did not run
passed CI. That branch was left from the time before the chains existed.
The scan chain item now fails there, because the placed database must
always carry the 16 chains.

``make scan-chain-fault`` runs the flow's global placement once more from
the same ``3_2_place_iop.odb`` with ``POST_GLOBAL_PLACE_TCL`` empty, in a
work folder of its own under ``build/own/faults/``, and requires the check
to fail on that placement with the scan chain item alone. On the database
of ``make check-floorplan`` at e992634 with the new check (placement 106 s
at 4 threads):

.. code-block:: text

   FAIL  scan chains: no scan input reaches a scan flop, so no chain is stitched
   check_floorplan: 1 failed

The other 14 items passed on it. The check as it stood at e992634, run on
the same unstitched placement, printed the ``SKIP`` line and
``check_floorplan: 0 failed`` and exited 0. On the stitched placement of the
same run the new check passes all 15 items, with 15 chains of 456 or 457
flops on ``clk`` and one of 78 on ``ring_clk``.

Clock path slew
---------------

``make clock-slew`` (``scripts/clock_slew.py``, which runs
``scripts/clock_slew.tcl`` once for each mode and corner) holds every pin of
the clock network to the SDC's clock path limit,
``set_max_transition -clock_path 0.23``, which the timer keeps but applies to
no pin, so that sign-off's ``electrical`` check does not judge it
(``runs/clock_slew.rst``). Each session reads the final database, the
corner's Liberty and sign-off's extracted SPEF of that corner, and the
mode's SDC from the project's root with ``clock_tree_built`` set, as
sign-off does. The sessions are func, shift and capture of the 120 MHz grade
and func of the 140 MHz grade, at slow, typical and fast. A session takes
the limit from the SDC as read, and fails if the SDC sets none, if a pin has
no slew, or if it reaches fewer clock pins than there are registers. The
script fails on a missing database or SPEF, a session that stops or times
out, or one that prints no verdict. It is part of ``make own-checks``, and
so of ``make signoff``.

On the v13 database (rebuilt from 0c8af5d, sign-off's SPEF from
``--only electrical``) it failed all 12 sessions, with the worst pins and
figures of the report that found the fault:

.. code-block:: text

   karri_cmp:electrical:slew/func/slow_1p08V_125C (clock path)  FAIL  clock slew func slow_1p08V_125C: 69 of 11944 clock pins over 0.230 ns; worst clkbuf_r_1000/A 0.4615 ns, clkbuf_r_1013/A 0.4603 ns
   karri_cmp:electrical:slew/func/typ_1p20V_25C (clock path)  FAIL  clock slew func typ_1p20V_25C: 31 of 11944 clock pins over 0.230 ns; worst clkbuf_r_1000/A 0.3804 ns, clkbuf_r_1013/A 0.3792 ns
   karri_cmp:electrical:slew/func/fast_1p32V_m40C (clock path)  FAIL  clock slew func fast_1p32V_m40C: 14 of 11944 clock pins over 0.230 ns; worst clkbuf_r_1000/A 0.3294 ns, clkbuf_r_1013/A 0.3283 ns
   ...
   Clock slew: 0 passed, 12 failed

(That run's lines did not yet count the antenna diode inputs apart: 19, 11
and 6 of these pins are diode inputs, which leaves the report's 50, 20 and 8.)

On the v14 database (commit fdc843e, in its ``make signoff``) it passed 12 of
12 sessions, worst 0.1759 ns at slow, 0.1128 ns at typical and 0.0903 ns at
fast. ``make clock-slew-fault`` on the same database, with the buffer that
the ``clk`` pin drives swapped to ``sg13g2_buf_1`` in every session, failed
the slow and typical sessions (8 of 12; ``sram_clock_trunk_1/A`` 0.3925 ns
at slow) and exited 0 as a fault run, since every slow-corner session failed
and none stopped. On v14a (commit 86debb2) it failed the four slow-corner
sessions on one pin, ``clkbuf_slew_64/A`` at 0.2428 ns (``runs/clock_slew.rst``).
