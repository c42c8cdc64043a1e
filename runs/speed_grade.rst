Release 1.3: a 140 MHz grade on the same layout
===============================================

Release 1.3 signs off one routed database in two speed grades. The 120 MHz
grade is the configuration ``karri_cmp``. The 140 MHz grade is its variant
``karri_cmp-140`` (``-D grade=-140``), whose func mode runs ``clk`` at
7.143 ns with every other constraint, limit and check unchanged
(``constraints/func-140.sdc`` over the shared ``constraints/func_mode.sdc``,
``design-140.json`` for the bench's period). The flow repairs to the faster
grade (``constraints/flow.sdc`` at 7.143 ns, ``ABC_CLOCK_PERIOD_IN_PS`` =
7143), so the 120 MHz grade gets the difference of 1.19 ns as margin.

All trials below ran from scratch clones on this machine, judged at the tree
and at global route with the flow's estimate, before any detailed route.
``flow/report_paths.tcl`` gives the table by class, with ``REPORT_SDC`` set to
the grade's constraints.

Measurement before the changes
------------------------------

The issue asked for release 1.2's database, timed with sign-off's extraction
at 7.143 ns, as the first record. This machine no longer held that database,
so a fresh clone of commit c68dfda rebuilt it (eight threads) beside the
trials. Its detailed routing shared the cores with the trials and with the
release 1.3 run, was still in its fourth round of antenna repair after 120
minutes, and was stopped so that the release run could finish in the
session. The measurement on sign-off's extraction was therefore not made.

What stands in its place is release 1.2's own record and trial T1, which is
release 1.2's netlist (synthesis gave the same netlist at 7.143 ns) placed
and clocked by release 1.2's scripts with the faster constraints. Before any
repair at 7.143 ns, T1's placement missed on the macro reads alone, by 0.432
ns at 128 endpoints with ideal clocks, since an SRAM read takes 6.95 ns at
slow and the tree gives the macros their lead only later. Every other class
passed at placement (context loop +0.585, multiply +0.349, descriptor FIFO
+0.553, input ports +0.499 ns). Release 1.2's worst path at 8.333 ns was the
quantizer into the predictor at +0.585 ns, which at 7.143 ns would have been
-0.605 ns with the same delays.

.. list-table:: T1 at placement, func-140 constraints, ideal clocks, slow corner
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Failing endpoints
     - Depth
     - Cell (ns)
     - Wire (ns)
   * - macro read
     - -0.432
     - 128
     - 0
     - 0.000 (SRAM 6.965)
     - 0.007
   * - context loop
     - +0.585
     - 0
     - 38
     - 5.378
     - 0.050
   * - multiply
     - +0.349
     - 0
     - 42
     - 5.726
     - 0.023
   * - packer
     - +1.054
     - 0
     - 24
     - 4.951
     - 0.033
   * - descriptor FIFO
     - +0.553
     - 0
     - 23
     - 5.526
     - 0.018
   * - merger
     - +1.513
     - 0
     - 15
     - 4.344
     - 0.269
   * - rate control
     - +1.143
     - 0
     - 30
     - 4.875
     - 0.173
   * - input ports
     - +0.499
     - 0
     - 10
     - 2.504
     - 0.227
   * - output ports
     - +2.472
     - 0
     - 2
     - 0.744
     - 0.026

Every class is logic-bound: wires take at most 0.27 ns (the merger's), so no
fix went to the floorplan or the unit placement. The context loop kept
0.3 ns or more at placement and after the tree in both trials and was left
as it is, so the
architecture did not change and no review was held. The rate control's
budget paths were not among the worst, and the descriptor FIFO's fill was
restructured (``runs/rtl_freeze.rst``).

Trial T1: the flow at 7.143 ns, release 1.2 RTL
-----------------------------------------------

T1 is release 1.2 with the flow's constraints and synthesis at 7.143 ns
(the constraints of commit 83f63cf on 1bafa09, six threads). Synthesis gave
the same netlist as release 1.2, because ABC maps for area first. After the
tree's repair a single endpoint failed:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -0.19
   Setup at slow, whole design: worst slack -0.192 ns, total negative slack -0.192 ns, 1 failing endpoints

The path is lane 2's ``predictor.value_l4[1]`` into ``predictor.residual[8]``.
Between an ``o21ai`` gate and the fold's ``xor2`` it runs through 25
``sg13g2_buf_1`` cells named ``rebuffer18647`` to ``rebuffer18672``, each with
a fanout of one, 2.8 ns in all. The setup repair had strung them there, and
no later pass took them out: at global route the repair stood at -0.104 ns
on the same endpoint for 100 of its iterations and ended at -0.11 ns. Every
class held positive slack at the tree (multiply +0.076, descriptor FIFO
+0.160, context loop +0.419, input ports +0.238 ns).

On a copy of T1's tree database, removing the 25 cells alone gave +0.08 ns,
and one more repair gave +0.15 ns setup and +0.10 ns hold. The flow now
removes chains of four or more single-fanout ``rebuffer`` cells after each
setup repair and repairs again (``flow/rebuffer_chains.tcl``). The first
version of that script passed the cells' names to ``remove_buffers``, which
matched none of them and removed all 8,947 buffers of the database, the
clock tree's too (worst slack -239.70 ns). The script now resolves each cell
on its own, and stops the flow unless exactly the chained cells go.

Trial T2: parallel compares in the predictor and the fill
---------------------------------------------------------

T2 adds the two logic changes of ``runs/rtl_freeze.rst`` (release 1.3), each
proven equal to its release 1.2 module (four threads to the tree, six at
global route). After the tree's repair setup was +0.140 ns and hold +0.04 ns,
with no chain:

.. list-table:: T2 after the tree, func-140 constraints, slow corner
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Depth
     - Cell (ns)
     - Wire (ns)
     - Launch (ns)
     - Capture (ns)
   * - macro read
     - +1.535
     - 0
     - 0.000 (SRAM 6.945)
     - 0.002
     - 0.998
     - 2.901
   * - context loop
     - +0.335
     - 30
     - 5.352
     - 0.105
     - 3.244
     - 2.804
   * - multiply
     - +0.218
     - 39
     - 5.577
     - 0.031
     - 3.106
     - 2.949
   * - descriptor FIFO
     - +0.198
     - 27
     - 5.777
     - 0.019
     - 3.147
     - 2.840
   * - rate control
     - +0.642
     - 27
     - 4.857
     - 0.186
     - 3.242
     - 2.945
   * - input ports
     - +0.280
     - 10
     - 2.227
     - 0.243
     - 3.170
     - 2.654

The repair after global routing reached +0.200 ns, but the legalization and
rerouting after it left -0.15 ns of setup and -0.03 ns of hold:

.. code-block:: text

   final |  1 |  458 |  325 |  0 |  153 |  +0.3% |  0.200 |  0.0 |  0.0 |  34 | g_lane\[0\].lane_inst/framer.frame_done$_DFFE_PN0P_/D
   worst slack max -0.15
   worst slack min -0.03

The setup miss was lane 2's ``input_stage.valid`` into ``framer.in_frame``
and ``frame_done``, which ran through three hold delay cells
(``sg13g2_dlygate4sd3_1``, 2.4 ns together) that an earlier hold repair had
put on the valid net for the framer, and which by then had 0.49 to 0.65 ns
of hold slack. The hold miss was at the pixel inputs of lanes 0 and 1
(``pix0_data[10]`` into ``input_stage.pixel[10]``, -0.029 ns at fast), whose
registers' clock arrives 0.17 ns after the reference register's at fast.
A second setup and hold repair on that database, with its own incremental
route, gave +0.12 ns of setup and +0.09 ns of hold at global route, with 60
buffers inserted and 117 cells resized for setup and 33 hold cells. The flow
now runs that second pass in ``flow/antenna.tcl``, before the antenna repair.

In release 1.2 the step from the global route estimate to sign-off's
extraction added 0.30 ns of setup (v12: +0.29 to +0.585 ns) and took 0.014 ns
of hold (+0.03 to +0.016 ns).

Whole run v13: make signoff at commit 6286557
---------------------------------------------

``make signoff`` ran on a fresh clone of commit 6286557, with ``build/`` a
link to an empty folder (eight threads for the flow). The tree's repair gave
the same +0.140 ns and +0.04 ns as T2. At global route the first setup
repair left two chains (4 and 21 cells), which the new step removed:

.. code-block:: text

   Rebuffer chain of 4 cells from g_lane\[0\].lane_inst/rebuffer19002
   Rebuffer chain of 21 cells from g_lane\[3\].lane_inst/rebuffer19144
   Rebuffer chains: removed 25 cells
   worst slack max -0.21
   worst slack min 0.10

The -0.21 ns at global route is lane 3's multiply, from the input
register's ``class_select[7]`` into ``quantizer.partial[18]``. Its data path
runs through six single-fanout ``rebuffer`` cells that the second repair
pass strung after the chain removal had run, and its launch clock arrives
0.6 ns after its capture clock. Detailed routing took five rounds of
antenna repair. The flow's final report, on each corner's own extraction
with the flow's constraints at 7.143 ns, gave:

.. code-block:: text

   Final slow: setup 0.251 ns, hold 0.166 ns
   Final fast: setup 2.178 ns, hold 0.052 ns

Sign-off of the v13 database
----------------------------

Both whole runs (``--record``) read the same database, and both ended in
SIGNOFF FAIL on one item, the port skew at slow. The 120 MHz run (29
checks passed, 4,011 s, DRC the last) gave:

.. code-block:: text

   FAIL  clocks       23 of 24 items passed, 1985 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.56385 ns (at most 0.5), g_lane[0].lane_inst/unit_enable$_DFF_PN0_/CLK at 2.188, mean 2.752; 3 of 211 port registers over

The three registers are lane 0's ``unit_enable``, ``input_stage.sof`` and
``input_stage.valid``, all clocked at 2.188 ns against the registers' mean of
2.752 ns. Release 1.2's tree put them within 0.353 ns. Every other check of
the 120 MHz run passed, DRC and LVS among them.

.. list-table:: v13 whole runs
   :header-rows: 1

   * - Figure
     - 120 MHz (``karri_cmp``)
     - 140 MHz (``karri_cmp-140``)
   * - setup at slow, func
     - +1.441 ns (lane 3's multiply)
     - +0.251 ns (the same path)
   * - hold, worst mode and corner
     - +0.061 ns (shift, fast)
     - +0.061 ns (func, fast)
   * - port skew at slow
     - 0.564 ns, over 0.5
     - 0.564 ns, over 0.5
   * - clock slew at typical
     - 106.6 ps
     - 106.6 ps
   * - IR drop
     - 0.16% (1.92 mV)
     - 0.19%
   * - full-load power in all, SRAMs, standard cells
     - 43.758, 14.599, 29.160 mW
     - 50.745, 16.855, 33.889 mW
   * - clock network power at full load
     - 9.828 mW
     - 11.426 mW
   * - verdict
     - SIGNOFF FAIL, 29 passed, clocks failed
     - SIGNOFF FAIL, 29 passed, clocks failed
   * - logic cells, synthesized cells, placed cells
     - 38,064, 40,587, 49,474
     - --
   * - cell area, utilization
     - 823,237 um2, 55.9%
     - --

Every other check of the 140 MHz run passed as well. Its power is that of
the full workload with ``clk`` at 7.143 ns, and is given for information.

The three workloads came from the ``--only power`` runs of ``make signoff``
on the same database (typical corner, standard cells are the total less the
SRAMs):

.. list-table:: Power of the three workloads, v13
   :header-rows: 1

   * - Workload
     - 120 MHz, standard cells (mW)
     - Share of full load
     - 140 MHz, standard cells (mW)
     - Share of full load
   * - full load
     - 29.160 (limit 30.4)
     - 100%
     - 33.889
     - 100%
   * - idle
     - 1.338
     - 4.6% (limit 15%)
     - 1.545
     - 4.6%
   * - partial load
     - 15.285
     - 52.4% (limit 58%)
     - 17.727
     - 52.3%

Release 1.2 gave 28.977, 1.270 and 15.201 mW at 120 MHz. The power targets
at 120 MHz are met on v13, although the database is not signed off.

The rest of ``make signoff`` on v13 gave these results. ``make read-views``
read every view back with status 0: 49,482 instances with 8 macros and 191
ports, 249 pin table rows against 249 LEF pin shapes, the supply netlist
with no pin open, the timing models within 0.087 ns (slow) and 0.036 ns
(fast) of the database, and each mode's constraints, the func-140 mode's
among them (setup 0.251 ns at slow), equal to the writing session's slack.
The own checks passed except the current density check, whose version at
6286557 failed on the slanted solver links (511,047 items) before its
fixes in ``runs/current_density.rst``. The scan shift passed 17 of 17, the
four-state reset check 5 of 5, the gate share was 99.6% (6,904 of 6,931),
the power ratios passed 3 of 3 with the new full-load limit, and rail reach
passed. The integration guide's views section still gives release 1.1's
reading, because v13 is not the database to integrate.

Full-load standard-cell power at 120 MHz is 29.160 mW (43.758 mW in all,
14.599 mW in the SRAMs), summed from the power check's instance table of the
120 MHz whole run, against the release's limit of 30.4 mW and release 1.2's
28.977 mW.

Port register ECO, not finished
-------------------------------

``flow/eco_port_skew.tcl`` (``make eco-port-skew``) reads the routed
database, extracts the slow corner as sign-off does, finds the registers on
the functional ports' timed paths (181), and puts a chain of
``sg13g2_buf_1`` ahead of the clock pin of each one that lies more than
0.45 ns before the mean. On the v13 database it found the same three
registers (2.188 ns against a mean of 2.752 ns, the same figure as
sign-off's) and gave each three buffers. Its in-place detailed routing then
stopped:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 230.58) end=(36, 231), layer Metal3 on net port_scan_out_10__net
   Error: eco_port_skew.tcl, 121 DRT-1010

The router reads 34 existing nets, at the block's pins and the SRAMs' pins,
as non-orthogonal when it loads the routed database, the fault that the
comments of the earlier timing ECO (``flow/eco.tcl``) record. A second
attempt took the wires off those 34 nets as well (``ECO_REROUTE``) and
stopped on the same error at 10 other nets, such as ``bank_rd_addr[14]``
and ``g_lane[0].bank_inst.wr_addr[4]``, so the router reports the fault a
batch at a time and the full list is not known. The ECO was stopped there,
and ``make signoff`` does not run it. No database of release 1.3 is signed
off, and release 1.2 stays the signed-off release.

A third probe read the database from the DEF instead of the ``.odb``, as
the sign-off command's notes suggest for held wiring. It measured a mean
arrival of 2.372 ns and no early register on its own extraction, which
does not agree with sign-off's, and its router stopped on loading the guides
(DRT-0626). It was not pursued.

On sign-off's slow extraction the three registers hang on ``clkbuf_r_1160``
(``sg13g2_buf_2``) behind one delay cell below ``clkbuf_r_1166``, which
itself follows four delay cells, while their neighbours below
``clkbuf_r_1166_split`` have up to 12. The flow's final report put the
earliest register at 2.297 ns and the estimate after global routing at
2.559 ns, so at sign-off these registers lay 0.11 and 0.37 ns before the
earliest register that those two readings of the flow saw. What the next attempt can do: route the ECO's nets in a
scratch session from the DEF, as the sign-off command's notes describe for
held wiring, or hold the port registers to a tighter band (0.3 ns) in the
clock balance step after global routing, and run the flow again.

Whole runs with the item listed as open
---------------------------------------

From commit 852bfe8 the item stands in ``signoff/pending``, with its figure
and unchanged limit. One ``make signoff`` on a fresh clone of 852bfe8, with
``build/`` a link to an empty folder (7,802 s), rebuilt the same database:
sign-off measured the same 0.56385 ns on the same three registers in both
grades. Both whole runs ended with SIGNOFF OPEN, the project's own checks and
the views' read-back passed, and ``make signoff`` exited non-zero at its
check for SIGNOFF PASS. The lock check was not applicable in the clone, which
has no locked copy beside it. The tool's lines:

.. code-block:: text

   OPEN  clocks       23 of 24 items passed, 797 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.56385 ns (at most 0.5), g_lane[0].lane_inst/unit_enable$_DFF_PN0_/CLK at 2.188, mean 2.752; 3 of 211 port registers over [open: ...]
   SIGNOFF OPEN karri_cmp (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN karri_cmp-140 (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, record
