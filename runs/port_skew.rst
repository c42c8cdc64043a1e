Port registers after the clock slew repair
==========================================

The specification holds every functional port register within 0.5 ns of the
core clock's mean arrival at slow_1p08V_125C (sign-off's ``clocks`` item
``port_skew/func/slow_1p08V_125C/clk``). On v13 the item read 0.564 ns. The
clock path slew repair (``runs/clock_slew.rst``) built v14, where it read
0.619 ns, 4 of 211 port registers over, in both grades. This record gives
the cause, the change in the flow, its trials and the whole run that judged
it.

Cause
-----

Read on v14 (``make signoff`` of fdc843e), with sign-off's slow extraction
and the 120 MHz constraints, in a scratch openroad session
(``report_checks -format full_clock_expanded``).

* Sign-off's port registers at slow lay from 0.619 ns before the mean
  (2.749 ns) to 0.172 ns after it. The twelve earliest were the four lanes'
  ``unit_enable``, ``input_stage.sof`` and ``input_stage.valid``, from
  -0.383 to -0.619 ns; then the stream FIFO's registers near -0.32 ns.
* Lane 0's three registers hang on one leaf, ``clkbuf_r_1160``
  (``sg13g2_buf_2``, 3 loads). Its path from ``clk`` passes two repeaters of
  the clock slew repair on the global routes, ``clkbuf_slew_50`` and
  ``clkbuf_slew_69``, and six ``sg13g2_buf_1`` delay cells that the tree's
  balance put there after the tree was built.
* The balance (``delay_early_registers`` in ``flow/clock_balance.tcl``) runs
  once, on the placement estimate after the tree. The clock slew repair then
  changes the tree three times, once on the placement estimate and twice on
  the global routes, and each repeater or grown driver makes the branches
  behind it earlier. Nothing placed the port registers again.

The global routes as a measure
------------------------------

Global routing was run again on v14's ``5_1_grt.odb`` and timed at slow with
the flow's constraints; each register's offset from the mean was compared
with the same offset in sign-off's timing of v14.

.. list-table::
   :header-rows: 1

   * - Registers
     - Sign-off's offset less the global routes' offset (ns)
   * - all 6,853 of ``clk``
     - mean 0.000, standard deviation 0.072, from -0.282 to +0.115
   * - sign-off's 211 port registers
     - mean -0.039, from -0.230 to +0.088
   * - lane 0's three input registers
     - -0.619 at sign-off, -0.656 on the global routes

So a port register that the global routes place no earlier than 0.2 ns
before the mean lands no earlier than 0.43 ns before it at sign-off, inside
the 0.5 ns of the specification, by the worst register of v14. These are the
flow's ``CLOCK_PORT_EARLY_NS`` = 0.2 and ``CLOCK_PORT_AIM_NS`` = 0.1
(``flow/config.mk``).

Sign-off counts 211 port registers; the flow's whole port cones
(``mark_port_registers``, from ``pix*`` and ``out_ready`` to data inputs and
back from ``out_*``, with no depth limit) give 181 of them. The other 30 lay
from 0.166 ns before to 0.172 ns after the mean on v14 and are not moved by
the change below.

The change
----------

``balance_port_registers`` (``flow/clock_balance.tcl``) times the port
registers and the mean of all registers of ``clk`` at slow, and gives each
register more than 0.2 ns before the mean a chain of ``sg13g2_buf_1``
(about 0.1 ns a stage) up to 0.1 ns before it: ahead of the leaf's driver
when every load of the leaf is such a register, behind a gate's output when
the driver is a gate, otherwise ahead of the register's own clock pin. It
times again after each pass. It runs on the global routes after each clock
slew pass there (``flow/antenna.tcl``); after the last one, any cells it
adds get a setup and hold repair and an antenna repair. Later registers are
not moved.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What ran
     - Result
   * - T1
     - The balance also on the placement estimate after the tree's last
       clock slew pass, from v14's placement (``do-4_1_cts``, ``do-5_1_grt``,
       4 threads)
     - After the tree: 114 of 181 port registers more than 0.2 ns before the
       mean (-0.325 to +0.001 ns); 31 cells in two passes, then -0.158 to
       +0.057 ns. On the global routes after the first clock slew pass:
       -0.192 to **+0.403** ns. The branches delayed on the placement
       estimate read later on the routes. Stopped in the repair after global
       routing, and the call after the tree was taken out.
   * - T2
     - dc35964's global route stage from v14's tree database
       (``do-5_1_grt``, 4 threads)
     - The first clock slew pass made the same changes as in v14. Port
       registers -0.607 to +0.127 ns; 31 cells (9 leaf drivers, 7 clock pins)
       in one pass, then -0.165 to +0.126 ns. The second clock slew pass added
       one repeater, and the last balance found none early (-0.160 to
       +0.187 ns). At the end of the stage: setup +0.25 ns, hold +0.10 ns
       (v14: +0.27 and +0.10), no clock pin over 0.16 ns.

Whole run (v15)
---------------

``make signoff`` on a fresh clone of commit 26f0a7d, with ``build/`` a link
to a new empty folder under /var/cache and the clone unchanged for the whole
run, took 9,915 s and exited 0. Its tree database was byte for byte v14's
(``4_cts.odb``, the same MD5), and its global route stage printed the same
balance lines as T2. Both whole runs gave SIGNOFF PASS:

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 960 s
   SIGNOFF PASS karri_cmp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS karri_cmp-140: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

   pass port_skew/func/slow_1p08V_125C/clk: 0.27991 ns (at most 0.5),
        g_lane[3].lane_inst/input_stage.pixel[3]$_DFF_PN0_/CLK at 2.468, mean 2.748; 0 of 211 port registers over

The ``lock`` check had nothing to compare in the clone's folder; it runs in
the release runs (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, v15 against v14)
     - v14 (fdc843e)
     - v15 (26f0a7d)
   * - Port skew at slow, 120 and 140 MHz
     - 0.619 ns, 4 of 211 over
     - 0.280 ns, 0 of 211 over
   * - Port registers' offset from the mean at slow
     - -0.619 to +0.172 ns
     - -0.280 to +0.170 ns
   * - Lane 0's ``unit_enable``, ``input_stage.sof``, ``input_stage.valid``
     - -0.619 ns
     - -0.104, -0.103, -0.103 ns
   * - Setup at slow, 120 / 140 MHz
     - +1.503 / +0.313 ns
     - +1.508 / +0.318 ns
   * - Hold (fast)
     - +0.048 ns
     - +0.044 ns
   * - Clock pins over 0.23 ns (``make clock-slew``, 12 sessions)
     - 0, worst 0.1759 ns at slow
     - 0, worst 0.1774 ns at slow
   * - Standard-cell power at full load, 120 MHz (limit 30.4 mW)
     - 29.863 mW, clock network 10.550
     - 29.903 mW, clock network 10.595
   * - Idle, partial load at 120 MHz (limits 15%, 58%)
     - 5.6%, 53.3%
     - 5.7% (1.700 mW), 53.3% (15.947 mW)
   * - Hold delay cells (``make hold-cells``)
     - 379
     - 375
   * - Clock-pin slew at typical, IR drop
     - 103.5 ps, 0.16%
     - 102.7 ps, 0.16% on VDD and 0.14% on VSS

The earliest port registers are now lane 3's pixel input registers, 0.280
ns before the mean; the balance left them alone, since the global routes
placed them 0.2 ns or less before it. Standard-cell power at full load is
0.040 mW above v14's.

The port register ECO (``make eco-port-skew``, ``flow/eco_port_skew.tcl``)
was written for the v13 database of commit 6286557, where its detailed
routing stops with DRT-1010. This layout does not need it. It stays in the
tree, outside ``make signoff`` and CI.
