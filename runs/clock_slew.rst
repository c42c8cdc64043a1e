Clock path slew
===============

``constraints/common.sdc`` limits the transition on clock paths to 0.23 ns
(``set_max_transition -clock_path 0.23 [all_clocks]``): sign-off's clock-pin
bar of 150 ps at typical, scaled to the slow corner. A check of commit
0c8af5d from a clean checkout found clock pins over that limit in every mode
and corner of both grades, up to 0.4615 ns at slow (``clkbuf_r_1000/A``),
although sign-off's ``electrical`` check passed. This record gives the cause,
the repair in the flow and the project's own check that now holds the limit.

Why nothing saw it
------------------

* Sign-off: ``signoff run signoff/karri_cmp.toml --only electrical`` on the
  v13 database (rebuilt in this session from 0c8af5d, ``make final``) gave
  ``PASS electrical 28 of 28 items passed``.
* The timer: OpenROAD's OpenSTA keeps a ``-clock_path`` limit but holds no
  pin to it. On the v13 clock tree database (``4_cts.odb``, placement
  estimate, slow corner), ``sta::max_slew_violation_count`` gave 117 before
  and after ``set_max_transition 0.01 -clock_path [get_clocks clk]``, and
  ``report_check_types -max_slew -net`` held ``clkbuf_r_1000/A``
  (0.369 ns there) to the design's 0.8 ns. The same limit with
  ``-data_path`` gave 150,191 violations, so the command itself was read.
  Neither the flow's ``repair_design`` nor any report of the flow applied the
  limit, and the tree's own sizing (``flow/clock_sizing.tcl``) stops at
  ``sg13g2_buf_16``.

The project's check, ``make clock-slew`` (``scripts/clock_slew.py`` running
``scripts/clock_slew.tcl``), therefore holds every pin of the clock network
to the SDC's clock path limit itself: one openroad session for each mode and
corner, as sign-off reads them (final database, the corner's Liberty,
sign-off's extracted SPEF of the corner, the mode's SDC from the project's
root after the tree is built), for func, shift and capture and for the
140 MHz grade's func mode. It takes the limit from the SDC as read, fails if
the SDC sets none, and fails if it reaches fewer clock pins than there are
registers. Pins are those of the nets that the timer counts as clock nets,
where the timer marks the pin as a clock pin.

On the v13 database with sign-off's SPEF from the run above, it failed all
12 sessions with the figures of the report (``build/own/clock_slew_v13``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock pins over 0.23 ns (antenna diode inputs among them)
     - Worst
   * - slow_1p08V_125C
     - 69 of 11,944 (19)
     - ``clkbuf_r_1000/A`` 0.4615 ns, ``clkbuf_r_1013/A`` 0.4603 ns
   * - typ_1p20V_25C
     - 31 (11)
     - 0.3804 ns, 0.3792 ns
   * - fast_1p32V_m40C
     - 14 (6)
     - 0.3294 ns, 0.3283 ns

Without the antenna diodes' inputs these are 50, 20 and 8 pins, the counts
of the report; the worst pins and figures are the same. The three modes
give the same pins, as the tree is the same in each.

The 50 pins at slow, by cause:

* Long upper nets of the core clock's tree. Its upper levels group loads
  over spans of 375 to 940 um and the trunk ends drive loads across the
  block. With the wire resistance of Metal2 to Metal4 (1.5 to 2.5 ohm/um),
  ``sg13g2_buf_16`` cannot drive such a net within 0.23 ns: the trunk's
  ends (``clkbuf_trunk_1172`` and its split copy), ``clkbuf_r_1017``,
  ``clkbuf_m_1019``, ``clkbuf_m_1154`` (the merger's gates, up to 1.1 mm
  apart), ``clkbuf_m_1093``, ``clkbuf_r_1089`` and ``clkbuf_r_1166``.
  The copies that ``split_long_clock_nets`` places among far sinks lengthen
  the net that drives them.
* Clock gate outputs. ``sg13g2_slgcp_1``, the kit's only clock gate, drives
  two ``sg13g2_buf_16`` inputs at each lane's unit gate (the SRAM branch and
  the gate's driver), 0.231 to 0.239 ns, and the rate control's unit gate
  drives four gates.
* Lane 2's line buffer clock pins, 0.255 ns, at the end of their branch.

Repair in the flow
------------------

``flow/clock_slew.tcl`` mends the tree in rounds. Each round times it again,
collects the clock pins over the target and mends each net that has one, by
its cause: a buffer below ``sg13g2_buf_16`` grows one size; loads farther
than 200 um along their wire from the driver get a repeater halfway, one for
each group of them; the largest buffer with near loads is split in two side
by side; a clock gate or a port with near loads drives them through a buffer
beside it. New cells are legalized after each round, and a repeater that
legalization puts back beside its driver is taken out again.

It runs at two stages:

* After the tree is built and sized (``flow/post_cts.tcl``), on the
  placement estimate, to 0.15 ns at slow, before and after the early
  branches are delayed. Loads whose straight line to their driver crosses a
  macro are left to the next stage, since the router takes such a wire round
  the macro.
* After global routing (``flow/antenna.tcl``), before the other repairs, on
  the global routes' estimate, to 0.16 ns, with each repeater halfway along
  the load's route (the chain of the net's route guides from driver to
  load). Each round routes the changed nets again.

The target at global route comes from the v13 database. Its global routes'
estimate (the flow's global routing run again on ``5_1_grt.odb``) and
sign-off's extraction of the final database were compared at 11,938 clock
pins at slow: extracted over estimated was 0.95 at the median and 1.08 at the
95th percentile, and up to 1.41 where the antenna repair later put diodes
and jumpers on the net (``clkdelay_936/A``: 0.177 ns estimated, 0.250 ns
extracted). Every pin over 0.23 ns extracted read at least 0.177 ns on the
global routes. 0.16 x 1.41 = 0.226 ns.

Trials
------

All ran the tree stage from the v13 placement (``3_place.odb``) in scratch
folders, and the global route stage after it, with 4 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - first version, placement estimate only
     - 10 rounds, 254 pins still over 0.15 ns: the timer kept the old slew at
       pins moved to a new buffer (0.643 ns where 0.037 was right, checked
       in a fresh session). Every delay is now marked invalid before each
       round. ``sta::network_changed`` was tried first: it drops the clocks
       and every constraint (worst slack INF), and is not used.
   * - 1 (again)
     - with delays marked invalid
     - the tree stage converged in 3 rounds with 95 buffers; at global route
       16 clock pins read over 0.23 ns, up to 0.8355 ns at
       ``clkbuf_slew_6/A``, which the placement estimate of the same database
       put at 0.287 ns. Its route went round the bank and line buffer row,
       1,270 um for 456 um of Manhattan distance. This is why the repair
       runs again on the global routes.
   * - 2
     - repeaters moved out of macros along their line, legalized each
       round, and the repair on the global routes
     - one net gained ten repeaters stacked at one spot beside bank 0, whose
       line to the load lay over the bank; the global route stage stopped
       at once (a repeater's name was taken in the new session)
   * - 3
     - paths round the macros on a 20 um grid for the placement estimate
     - rejected: detours of over 1 mm took register latency to 8.6 ns at
       slow and the early branch delay to 1,877 buffers
   * - 4
     - repeaters that legalization puts back beside their driver taken out
     - stopped: two repeaters a round were still added for 10 rounds on
       lines that lie over a macro, and register latency reached 5.07 ns
   * - 5
     - loads across a macro left to the global route stage
     - the tree stage converged with 46 loads left; register latency at slow
       2.737 to 3.413 ns (v13: 2.859 to 3.737), 724 early branch delay
       buffers (v13: 839). Its global route repair converged in five rounds
       (0 clock pins over 0.16 ns), and the next ``repair_design`` then
       stopped with EST-0104, which an estimate on the placement before the
       global route estimate cures.

Whole runs
----------

Two ``make signoff`` runs on fresh clones, each with ``build/`` a link to an
empty folder under ``/var/cache`` and the clone unchanged during the run.

v14a, commit 86debb2 (one pass on the global routes). The global route stage
ended with one clock pin over 0.23 ns on its estimate (``clkbuf_slew_64/A``,
0.343 ns, after the setup, hold and antenna repairs that follow the pass),
and ``make clock-slew`` on the final database failed the four slow-corner
sessions on that pin alone (0.2428 ns extracted); typical and fast passed
(worst 0.1956 and 0.1630 ns). Both whole runs gave SIGNOFF OPEN (28 passed,
clocks open).

v14, commit fdc843e (a second pass after the antenna repair). That pass
added two repeaters, and the stage ended with 0 clock pins over 0.16 ns on
the global routes (worst 0.1598 ns). ``make signoff`` took 8,981 s and
exited non-zero at its SIGNOFF PASS check. Both whole runs gave SIGNOFF OPEN
with 28 checks passed and ``clocks`` open on the listed port skew item;
``electrical``, ``slack``, ``drc``, ``lvs``, ``power`` and ``ir`` passed.
The own checks returned 0, the clock slew check among them:

.. code-block:: text

   karri_cmp:electrical:slew/func/slow_1p08V_125C (clock path)  PASS  clock slew func slow_1p08V_125C: 11868 clock pins, none over 0.230 ns; worst 0.1759 ns
   karri_cmp:electrical:slew/func/typ_1p20V_25C (clock path)  PASS  clock slew func typ_1p20V_25C: 11868 clock pins, none over 0.230 ns; worst 0.1128 ns
   karri_cmp:electrical:slew/func/fast_1p32V_m40C (clock path)  PASS  clock slew func fast_1p32V_m40C: 11868 clock pins, none over 0.230 ns; worst 0.0903 ns
   (shift, capture and karri_cmp-140 func: the same pins and figures)
   Clock slew: 12 passed, 0 failed

``make clock-slew-fault`` on the v14 database, with the buffer that the
``clk`` pin drives (``sram_clock_trunk_0``) swapped to ``sg13g2_buf_1``,
failed 8 of 12 sessions: at slow ``sram_clock_trunk_1/A`` read 0.3925 ns
and at typical 0.2409 ns; the fast sessions passed (0.1466 ns). The target
requires every slow-corner session to fail and no session to stop.

.. list-table:: v14 against v13, from the whole runs
   :header-rows: 1

   * - Figure
     - v13 (6286557)
     - v14 (fdc843e)
   * - Clock pins over 0.23 ns at slow (own check)
     - 69 (50 without antenna diode inputs)
     - 0, worst 0.1759 ns
   * - Setup at slow, 120 / 140 MHz
     - +1.441 / +0.251 ns
     - +1.503 / +0.313 ns
   * - Hold
     - +0.061 ns
     - +0.048 ns
   * - Port skew at slow (listed as open)
     - 0.564 ns, 3 of 211 over
     - 0.619 ns, 4 of 211 over
   * - Clock-pin slew at typical (sign-off's clocks)
     - 106.6 ps
     - 103.5 ps
   * - Standard-cell power at full load, 120 MHz (limit 30.4 mW)
     - 29.160 mW
     - 29.863 mW
   * - Clock network power, 120 MHz
     - 9.828 mW
     - 10.550 mW
   * - Idle and partial load
     - 4.6%, 52.4%
     - 5.6%, 53.3%

The repeaters shortened the long branches, and the registers' spread at
slow on the global routes is 2.408 to 3.708 ns (v13 2.559 to 3.583). Lane
0's input registers now arrive 0.619 ns before the mean, against 0.564 ns on
v13, so the open port skew item is 0.055 ns further from its limit. The clock
network takes 0.72 mW more, which leaves 0.54 mW under the full-load limit.
