Closure round: registered lane outputs, fitted parasitics and bounded clock nets
================================================================================

This round starts from the v3 layout (``runs/signoff_v3.rst``), which the
session rebuilt first in ``build/flow-base`` at commit 4710bb8: it reproduced
the v3 figures exactly (setup -0.948 ns, hold -0.157 ns slow and -0.105 ns
fast in the final report). Each fix below answers one class of miss in that
sign-off run. All runs used eight threads.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Cause in the v3 layout
     - Fix
   * - Lane to shared unit (setup)
     - each lane's ``unit_enable`` flop drove the isolation gates and an
       unbuffered 0.24 pF net across the block into rate control's
       ``hold_q`` and clock-gate enables (-0.948 ns)
     - the lane outputs that rate control and the merger read leave the lane
       from flops after the isolation (``runs/rtl_freeze.rst``); rate control
       is moved onto the bank block's centre line after global placement
       (``flow/unit_place.tcl``)
   * - Estimate against extraction
     - the flow used the platform's layer values at both corners; Metal5
       reads 2.2 times that value in sign-off's extraction
     - capacitance per layer and corner fitted to the extraction
       (``runs/rc_correlation.rst``), repair margins of 0.15 ns (setup) and
       0.1 ns (hold) derived from the remaining difference
   * - Slew (electrical)
     - no transition limit in the constraints
     - 0.8 ns on data, 0.23 ns on clock nets and the fanout limit of 8 in
       ``constraints/common.sdc``
   * - Clock slew and gate drive
     - the weak clock gate cell drove the root of its gated subtree 550 um
       away (1.33 ns edge in v4); branch buffers drove scattered sinks
       across half the block (225 ps at typical)
     - a buffer beside each gate with far loads, and a copy of a branch
       buffer for each far group of its sinks, or the buffer moved to them
       (``flow/clock_fanout.tcl``)
   * - Port skew at the scan ends
     - chain tails deep in lane 1's gated contexts, 0.855 ns after the mean
     - chains stitched so that they end near their pins, with the ends moved
       after the tree to flops whose clock arrives near the port registers'
       mean (``flow/scan_ends.tcl``); scan ports buffered at stitching
   * - Throughput figure (goals)
     - the figure measured the jitter of the last packets
     - the sustained frame period over eight frames with a lag bound
       (testbench README); 32,768 cycles

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns, slow)
     - Hold (ns, slow / fast)
     - Other sign-off misses
   * - v3 rebuilt (4710bb8)
     - -0.948
     - -0.157 / -0.105
     - port skew 0.855 ns, clock slew 225 ps, 16 scan ports unbuffered
   * - v4: registered lane outputs, fitted parasitics, limits, clock reach,
       rate control placement, scan stitching by gate depth
     - -0.105 (config to rate control)
     - -0.299 / -0.062 (scan links between lanes)
     - lane 0 and 1 unit gates driving 1.33 and 0.92 ns edges; port skew
       1.23 ns (a chain end at +1.23); clock slew 345 ps at typical; fanout 12
   * - v5: v4 with gate buffers and the scan ends chosen after the tree
     - -0.314 (config to rate control)
     - +0.026 / met
     - port skew 0.72 ns (60 of 211 port registers, the pixel input
       registers at +0.5 to +0.72 ns); clock slew 343 ps at typical on one
       leaf buffer 550 um from its six sinks; slew 0.85 ns at ``scan_out[6]``
       and 0.61 ns at two bank ``A_DIN`` pins; fanout 12 and 9 on two
       placement buffers

The v4 hold misses came from the slow edges on the lane 0 and 1 unit gates,
which made those lanes' registers late against their neighbours on the scan
links between lanes; the gate buffers of v5 removed them. The v5 setup miss is
a path of 23 cells from ``config_regs_inst/cfg_budget`` through the row
budget comparison, the step and the clamps into rate control's ``hold_q``,
which the global route estimate read about 0.45 ns better than the extraction.

.. code-block:: text

   config_regs_inst/cfg_budget[2]$_DFF_PN1_/Q (sdfrbpq_1)         4.049
   config_regs_inst/place15032/X (buf_2)       156 fF slew 0.50  4.518
   ...
   rate_control_inst/_1389_/Y (nor4_1)                  slew 0.70  6.568
   ...
   rate_control_inst/g_lane[1].hold_q$_DFFE_PN0P_/D               11.905
   data required 11.592   slack -0.314

Moving the step one cycle later in rate control was tried in the RTL and
failed the bench: the row's exponent is used by the round and shift in the
cycle after the row start, so rate control has no spare cycle.

ECO through the flow's own detailed route
-----------------------------------------

The ECO (``flow/eco.tcl``) now writes its repaired database as the global
route stage of its own flow variant, and the flow's detailed route, fill and
final stages route it with their own settings (``make eco``). The v3 ECO,
which routed in its own session, left about 9,850 minimum-area violations;
routed this way, both rounds below ended with 0 router violations. The ECO's
result is judged by the final report of the variant, a fresh session that
extracts each corner, and not by a second extraction in the ECO session
(which had read 0.8 ns worse in v3).

.. list-table::
   :header-rows: 1

   * - Round on v5
     - Edits
     - Final report (extracted)
     - Sign-off (slack, clocks, electrical)
   * - first (commit 49e1d1b)
     - 36 clock buffers moved to their far sinks, 105 hold buffers
     - setup -0.056 ns, hold -0.591 ns slow: two moved buffers hung on the
       weak output of a lane's unit gate, whose net then had 1.2 ns edges
     - not run
   * - second (commit a9df462): copies and moves only behind another buffer
     - 33 clock buffers moved, 105 hold buffers, 168 cells in all
     - setup -0.006 ns, hold +0.090 ns slow and +0.006 ns fast
     - setup -0.006 ns (1 endpoint, ``cfg_budget`` into rate control's
       ``hold_q``); clock slew at typical met; port skew 0.770 ns (the pixel
       input registers); slew 0.5999 ns at one bank ``A_DIN`` pin against
       0.5952 ns

The ECO cured the clock slew but not the port skew, because the pixel input
registers arrive late by the tree's own balancing. ``flow/port_clock.tcl``
therefore moves each lane's input subtree to an earlier tap of its delay
chain after the tree is built, so that it arrives near the mean of all
registers, which sign-off times the port budgets from.

v6: the whole flow from an empty build folder
---------------------------------------------

The v6 run built the block from an empty build folder at commit a9df462, with
every fix above in the flow and no ECO: synthesis to the final report took
45 minutes on eight threads. Its clock tree step moved the pixel data
registers' subtrees of all four lanes to earlier taps (0.20 to 0.53 ns) and
placed the scan ends within 0.08 ns of the registers' mean.

.. code-block:: text

   Port clock: g_lane[3].lane_inst/input_stage.data_gate.gate_cell moved from 3.538 to 3.004 ns
   [INFO RSZ-0032] Inserted 1465 hold buffers.
   Final slow: setup 0.157 ns, hold 0.137 ns
   Final fast: setup 3.247 ns, hold 0.026 ns

The whole sign-off run on it (``signoff run signoff/karri_cmp.toml -j 10
--record``, 39 minutes, DRC the longest at 2,318 s) passed 27 checks, DRC,
LVS, gate simulation (24 of 24), mutants, coverage, IR drop (0.21% on VDD,
1.57% on VSS), power and the outline and throughput goals among them, met
setup (+0.157 ns) and hold (+0.029 ns) in every mode and corner, and left two
classes open. Its verdict read SIGNOFF FAIL because the pending rows for
slack and record had nothing left to cover; they are removed.

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.88655 ns (at most 0.5),
        g_lane[2].lane_inst/unit_enable$_DFF_PN0_/CLK at 4.099, mean 3.213; 12 of 207 port registers over
   fail slew/func/slow_1p08V_125C: 19 pins over; worst rate_control_inst/_1774_/B 0.8831 ns (at most 0.8)

The port registers over the bound are the ones that the pixel ports reach
through logic, such as each lane's ``unit_enable``, which the v6 step did not
count. ``flow/port_clock.tcl`` now walks up to four cells from the pixel
ports (97 registers); tried on the v6 clock tree database it moved the
ungated registers' subtree root by 0.62 ns, but it has not run through a full
flow. The slew misses are nets from lane 3's registered row length across
the block to rate control, driven by ``sg13g2_sdfrbpq_1`` flops, which the
global route estimate read under the limit.

.. list-table:: Power on v6 (``--only power`` runs, typical corner)
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Share
   * - full load
     - 42.15
     - 100%
   * - idle
     - 6.29
     - 14.9% (limit 15%)
   * - partial load, lanes 0 and 1
     - 22.57
     - 53.5% (limit 58%)

The own checks on the v6 database pass: scan shift 17 of 17, the four-state
reset check 5 of 5, gate share 99.6% and the power ratios 2 of 2. The ECO repairs such nets on the
extraction (its second round on v5 left one pin 4 ps over); a round on the
v6 database was started and stopped unfinished, because its port clock step
called ``all_fanout``, which this OpenROAD does not have.

v7 and v8: port clock through logic, slew margin from the extraction
---------------------------------------------------------------------

``make slew-compare`` on the v6 databases (``5_1_grt.odb`` with the flow's
global route estimate, ``6_final.odb`` with sign-off's slow-corner SPEF) at
the 19 pins that sign-off's slow-corner slew report lists over the limit:

.. list-table:: Slew at the v6 slew violators, ns (slow corner)
   :header-rows: 1

   * - pin
     - global route estimate
     - sign-off extraction
     - ratio
   * - ``rate_control_inst/_1774_/B``
     - 0.632
     - 0.883
     - 1.40
   * - ``g_lane[3].lane_inst/row_words[7]$_DFF_PN0_/SCD``
     - 0.631
     - 0.879
     - 1.39
   * - ``g_lane[3].lane_inst/row_words[1]$_DFF_PN0_/Q``
     - 0.631
     - 0.879
     - 1.39
   * - ``g_lane[2].lane_inst/place11406/A``
     - 0.612
     - 0.860
     - 1.41
   * - ``g_lane[2].lane_inst/_09043_/Y``
     - 0.610
     - 0.856
     - 1.40
   * - ``rate_control_inst/_1766_/B``
     - 0.614
     - 0.837
     - 1.36
   * - ``rate_control_inst/_1763_/B``
     - 0.596
     - 0.837
     - 1.40
   * - ``g_lane[3].lane_inst/row_words[3]$_DFF_PN0_/SCD``
     - 0.595
     - 0.835
     - 1.40
   * - ``g_lane[3].lane_inst/row_words[4]$_DFF_PN0_/Q``
     - 0.595
     - 0.835
     - 1.40
   * - ``g_lane[3].lane_inst/packer.row_words[5]$_DFFE_PN0P_/SCD``
     - 0.613
     - 0.835
     - 1.36
   * - ``g_lane[3].lane_inst/row_words[3]$_DFF_PN0_/Q``
     - 0.613
     - 0.835
     - 1.36
   * - ``g_lane[0].lane_inst/_11451_/A``
     - 0.635
     - 0.825
     - 1.30
   * - ``g_lane[0].lane_inst/place14175/A``
     - 0.635
     - 0.825
     - 1.30
   * - ``g_lane[0].lane_inst/rice.residual_l7[3]$_DFF_PN0_/SCD``
     - 0.626
     - 0.823
     - 1.31
   * - ``g_lane[0].lane_inst/rice.residual_l7[1]$_DFF_PN0_/Q``
     - 0.626
     - 0.823
     - 1.31
   * - ``g_lane[3].bank_inst.memory/A_DIN[22]``
     - 0.476
     - 0.615
     - 1.29
   * - ``rate_control_inst/_1740_/B``
     - 0.621
     - 0.811
     - 1.31
   * - ``g_lane[3].lane_inst/row_words[0]$_DFF_PN0_/SCD``
     - 0.620
     - 0.809
     - 1.30
   * - ``g_lane[3].lane_inst/row_words[7]$_DFF_PN0_/Q``
     - 0.620
     - 0.808
     - 1.30

Every one of them was repaired at global route to the 0.64 ns that a slew
margin of 20% gives, and read 1.29 to 1.41 times more once extracted; the
nets are 500 to 670 um long, driven by a single scan flop (``sg13g2_sdfrbpq_1``)
or a two-input gate. The cause is the estimate's slew on long nets, not a
missing repair, so the flow's ``SLEW_MARGIN`` rises from 20 to 35 (0.52 ns at
global route, at most 0.73 ns at the ratio of 1.41) and ``CAP_MARGIN`` from 20
to 30 (the worst capacitance, at a bank output, read 62.2 of 64 fF in v6).

v7 is the committed flow of the v6 closure round with the fourth version of
``flow/port_clock.tcl``, run as ``make signoff`` from a fresh clone with an
empty build folder. v8 adds the margins above, also from a fresh clone.

Results of v7 and v8, each read with ``signoff run --only
slack,clocks,electrical -j 4`` on its final database (the whole runs that
their ``make signoff`` started were stopped for v7 and left to run for v8):

.. code-block:: text

   v7 (12090a3)  Port clock: clkbuf_regs_0_clk moved from 3.158 to 2.227 ns for g_lane[0].lane_inst/input_stage.sof (0.856 late)
                 Final slow: setup 0.309 ns, hold 0.130 ns / Final fast: setup 3.276 ns, hold -0.001 ns
                 pass port_skew/func/slow_1p08V_125C/clk: 0.30838 ns (at most 0.5), stream_fifo_inst/count_q[2] at 3.488, mean 3.18
                 fail hold/func/fast_1p32V_m40C: -0.004721 ns, scan_in[9] to g_lane[1].lane_inst/row_closed/SCD
                 fail slew/func/slow_1p08V_125C: 8 pins over; worst rate_control_inst/_1763_/B 0.8537 ns (at most 0.8)
   v8 (936f097)  Final slow: setup 0.095 ns, hold 0.150 ns / Final fast: setup 3.193 ns, hold 0.055 ns
                 pass port_skew/func/slow_1p08V_125C/clk: 0.29222 ns (at most 0.5), mean 3.23; 0 of 207 port registers over
                 pass slack: 57 of 57 items (setup +0.095 ns, hold +0.055 ns)
                 fail slew/func/slow_1p08V_125C: 2 pins over; worst g_lane[0].lane_inst/wire16209/A 0.8958 ns,
                      g_lane[0].lane_inst/hold19108/X 0.8936 ns

Port skew is closed by the fourth ``flow/port_clock.tcl``: with the
registers that the pixel ports reach through logic counted, the ungated
registers' subtree moves 0.7 to 0.9 ns up its delay chain, and the worst port
register sits 0.29 to 0.31 ns after the mean at slow in both runs (0.887 ns in
v6). The slew margin of v8 took the rate control inputs under the limit; the
two pins left are the output of a hold cell that hold repair at global route
put on a long net after the stage's repair_design, and the repeater it
drives. v7's one hold miss (5 ps, a scan input whose chain start sits
0.18 ns after the fast-corner reference) is 0.115 ns worse than its global
route estimate; v8, with the same hold margin, met hold by 0.055 ns.

v9 (e1d6799) repairs slew and capacitance once more on the global routes
after timing repair, in the hook after global routing
(``flow/antenna.tcl``); on v8's clock tree database that pass found 5 slew
and 1 capacitance violations, buffered or resized them, and left none.

v9: ``make signoff`` from a fresh clone
---------------------------------------

v9 is ``make signoff`` on a fresh clone of main with ``build/`` a link to an
empty folder under ``/var/cache``. The clone was made at e1d6799; before its
whole sign-off run began, it was brought to deae5cc, which changes only this
record and empties ``signoff/pending`` (the flow, constraints and RTL are those
of e1d6799). Up to global routing the run equals v8, since no input of those
stages changed; the extra slew pass after hold repair then found:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1498 hold buffers.     (after the tree)
   [INFO RSZ-0032] Inserted 226 hold buffers.      (global route)
   [INFO RSZ-0034] Found 5 slew violations.        (the extra pass, after hold repair)
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 4 nets.
   [INFO DRT-0199]   Number of violations = 0.
   Final slow: setup 0.076 ns, hold 0.133 ns
   Final fast: setup 3.195 ns, hold 0.054 ns

The whole run (``signoff run signoff/karri_cmp.toml -j 8 --record``, 36
minutes, DRC 2,171 s) gave SIGNOFF PASS with 30 checks passed and frozen,
rebuilt, levels and record not applicable (record wrote ``runs/signoff.csv``):

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.076669 ns, config_regs_inst/cfg_budget[2] to rate_control_inst/g_lane[0].hold_q/D
   pass hold/shift/fast_1p32V_m40C: 0.049267 ns
   pass port_skew/func/slow_1p08V_125C/clk: 0.28662 ns (at most 0.5), stream_fifo_inst/count_q[2] at 3.518, mean 3.231; 0 of 207 port registers over
   pass slew/func/typ_1p20V_25C: 59.269 ps (at most 150); 0 of 6931 pins over
   pass slew/func/slow_1p08V_125C: 0 pins over; worst g_lane[3].bank_inst.memory/A_DIN[0] 0.5359 ns (at most 0.5952)
   pass capacitance/func/slow_1p08V_125C: 0 pins over; worst g_lane[1].lane_inst/line_buffer.memory/B_DOUT[14] 45.23 fF (at most 64)
   pass drop/VSS: 1.6401 % (at most 3); drop/VDD: 0.20992 %
   pass drc: ran 862 KLayout rules; lvs: compared 156937 instances, 51946 nets and 193 ports
   SIGNOFF PASS karri_cmp: 30 passed; not applicable: frozen, rebuilt, levels, record

Worst paths by class on the v9 database (``make report-paths-final``: the
flow's SDC with both corners loaded and sign-off's SPEF of each corner, so
the figures can differ from sign-off's one-corner sessions; the worst
setup, rate control's, equals sign-off's 0.077 ns). Setup at slow, hold at fast, in ns; the lane to shared unit
paths are the merger and rate control classes, the bank reads the macro
read class:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow
     - Worst setup endpoint
     - Hold, fast
   * - macro read
     - 3.325
     - ``g_lane[3].lane_inst/line_buffer.rd_data[0]$_DFF_PN0_/D``
     - 0.879
   * - macro write
     - 3.923
     - ``g_lane[1].bank_inst.memory/B_MEN``
     - 0.306
   * - context loop
     - 0.640
     - ``g_lane[1].lane_inst/contexts.g_context[6].sum[19]$_DFF_PN0_/D``
     - 0.081
   * - multiply
     - 0.596
     - ``g_lane[3].lane_inst/quantizer.partial[18]$_DFF_PN0_/D``
     - 0.087
   * - packer
     - 2.056
     - ``g_lane[0].lane_inst/packer.bank_wr_data[2]$_DFF_PN0_/D``
     - 0.151
   * - descriptor FIFO
     - 0.457
     - ``g_lane[2].lane_inst/descriptors.fill[9]$_DFF_PN0_/D``
     - 0.075
   * - merger
     - 1.085
     - ``merger_inst/next_addr_q[8]$_DFFE_PN0P_/D``
     - 0.159
   * - rate control
     - 0.076
     - ``rate_control_inst/g_lane[0].hold_q$_DFFE_PN0P_/D``
     - 0.125
   * - clock-gate enables
     - 2.258
     - ``g_lane[0].lane_inst/input_stage.data_gate.gate_cell/GATE``
     - 0.087
   * - input ports
     - 3.346
     - ``rate_control_inst/g_lane[1].last_words_q[6]$_DFFE_PN0P_/RESET_B``
     - 0.074
   * - output ports
     - 3.435
     - ``out_data[44]``
     - 0.127

.. list-table:: Before and after, slow corner unless named (whole runs)
   :header-rows: 1

   * - Class
     - v6
     - v9
   * - setup
     - +0.157 ns
     - +0.077 ns
   * - hold (fast)
     - +0.029 ns
     - +0.049 ns
   * - port skew
     - 0.887 ns, 12 of 207 over
     - 0.287 ns, none over
   * - data transition
     - 0.883 ns, 19 pins over 0.8
     - 0.536 ns at a bank input (its limit 0.595), none over
   * - worst capacitance
     - 62.2 of 64 fF
     - 45.2 of 64 fF
   * - IR drop, VSS
     - 1.57%
     - 1.64%

v10: ``make signoff`` again, unchanged from start to end
--------------------------------------------------------

v10 is ``make signoff`` on a fresh clone of commit 4e9bfcc (the flow,
constraints and RTL of e1d6799) with ``build/`` a link to a new empty folder,
left unchanged for the whole run. It took 6,038 s. Its final database is
byte for byte the v9 database (``6_final.odb`` SHA-256 78f4307c...), its
whole run gave SIGNOFF PASS with 30 checks passed and the same figures (its
``--record`` left ``runs/signoff.csv`` unchanged), and its power runs and
own checks gave the same results (idle 14.9%, partial 53.4%, scan shift 17
of 17, four-state reset 5 of 5, gate share 99.6%). DRC took 2,427 s there.
