Clock network power
===================

Release 1.1 drew 42.24 mW of standard-cell power at full load, and its clock
network drew 22.68 mW of it, more than the registers (16.30 mW) and the
logic (3.26 mW) together. This record measures where that power went on the
release 1.1 database, gives the trials of a new tree at the clock tree and
global route stages, and the release 1.2 run that followed.

Every power figure below is at the typical corner with the full-load
workload's activity, as the specification's section Power workloads defines
it. ``make clock-power`` (``flow/clock_power.tcl``) reads the database and
either sign-off's typical extraction or the flow's own wire estimate, applies
the activity that sign-off's power check simulated on the release 1.1
netlist, by pin name, and walks the clock network from each clock port. Its
clock group reproduces sign-off's (22.678 mW on the v11 database with
sign-off's extraction). On the trial databases the activity of the registers
and logic is v11's, since their names are unchanged, and the new tree
buffers take the activity that the timer propagates from the clock. Trial
figures are therefore estimates, and the figures of the release 1.2 run come
from its own sign-off power runs.

Release 1.1, measured
---------------------

On the v11 database with sign-off's extraction (``make clock-power``):

.. code-block:: text

   Clock power: 3751 tree cells, 210 clock gates, 6931 register clock pins, 16 SRAM clock pins
   Clock power: by kind
                               cells   internal  switching    leakage   total mW
     SRAM branch buffers          22      0.295      0.178     0.0000      0.473
     clock gates                 210      0.476      0.149     0.0001      0.626
     delay chain buffers         268      2.164      0.770     0.0002      2.934
     dummy loads                 576      0.081      0.000     0.0000      0.081
     tree buffers               2675     10.759      7.803     0.0021     18.564
   Clock power: by size
     sg13g2_buf_16               113      1.756      1.579     0.0002      3.336
     sg13g2_buf_8               2852     11.461      7.173     0.0021     18.636
   Clock power: switching on the clock nets' wires 4.784 mW, on their sink pins 4.117 mW

A delay chain buffer here is one that drives a single tree buffer and
nothing else. The internal power of the buffers themselves, 13.8 mW, was
the largest share, ahead of the wires (4.8 mW) and the pins they drive
(4.1 mW). The tree was deep: the buffers lie up to 35 cells from the clock
pin, and the most power sits 16 to 25 cells down.

.. list-table::
   :header-rows: 1

   * - Cells from the clock pin
     - Tree cells
     - Power (mW)
   * - 1 to 10
     - 115
     - 1.14
   * - 11 to 15
     - 146
     - 1.95
   * - 16 to 20
     - 1,205
     - 8.69
   * - 21 to 25
     - 1,620
     - 7.69
   * - 26 to 35
     - 660
     - 3.13

Register latency of the core clock on the same extraction (both corners
loaded, ``report_register_latency``): least 2.705, median 3.425 and most
4.347 ns at the slow corner, 1.177, 1.468 and 1.909 ns at the fast one.

The repair's hold delay cells, by the class and corner of the worst path end
that each one serves (``make hold-cells`` on sign-off's extraction):

.. code-block:: text

   Hold cells: 1756 in the database
   Hold cells: mode func    functional      worst at fast   311
   Hold cells: mode func    scan shift hop  worst at fast  1209
   Hold cells: mode func    236 with no timed path end in this mode

The three modes give the same counts. The kit's scan flop carries its scan
data hold check without a condition on the scan enable, so the shift hops
are timed in every mode, and the functional ends are the same in capture as
in the functional mode. Every cell serves its worst end at the fast corner.
The 236 cells with no timed end lie on paths that no mode times, such as the
test controls, which the flow's constraints leave free and the modes fix. No
cell sits on a macro input, because the release 1.1 tree led the macros by
1.27 ns or more.

Causes
------

The tree builder built a separate H-tree for each of the 210 gated nets (27
buffers for 65 flops on one FIFO entry, where 9 leaves and 2 branch buffers
would do) and balanced every register against the deepest, through chains of
up to 30 buffers. The sizing step after it then set every tree buffer to
``sg13g2_buf_8`` at the least, although the worst clock slew at sign-off was
61 ps against 150. Three things drove the power: the count of buffers, about
one for every two registers; their size; and the balancing delay, which was
built of the same buffers.

Trials
------

Each trial ran the clock tree and global route stages on a fixed placement
at four threads, and was judged on power, slack and hold cells at global
route before any detailed route. Trials 1 to 4 used the release 1.1
placement; trials 5 and later the placement with the scan order by clock net.

1. The flow's tree builder with ``-no_insertion_delay``,
   ``-dont_use_dummy_load``, ``sg13g2_buf_2`` leaves and a ``sg13g2_buf_2``
   floor in the sizing. The clock fell to 12.6 mW after the tree, but the
   builder still made 2,681 buffers after the tree, 321 of them grew to ``sg13g2_buf_16``,
   the median latency rose to 4.37 ns and hold repair needed 3,080 cells by
   global route. Rejected.
2. An own tree (``flow/clock_build.tcl``): leaves of at most 8 sinks within
   60 um, grouped level by level, each gate at the centre of what it drives,
   no balancing. 9.74 mW after the tree, 10.4 at global route. The 60 um
   span left many single loads and so many levels (2,569 buffers under the
   gates), hold repair at the tree stopped with 0.14 ns unrepaired
   (RSZ-0064), and the SRAM lead fell to 0.11 ns. Not balanced enough.
3. Leaves of 150 um, registers grouped apart from the gates, and every leaf
   earlier than the 80% arrival delayed by a chain of ``sg13g2_buf_1`` at its
   input. 1,125 buffers under the gates, but 1,646 chain buffers (1.8 mW):
   10.9 mW after the tree, 11.6 at global route, with 1,094 hold cells.
4. The registers of each net grouped into at most four branches of their
   own, and each early branch delayed from its root down, as much at the root
   as its latest register allows. 527 chain buffers ahead of 236 branches.
   10.45 mW at global route, setup +0.31 and hold +0.03 ns, 848 hold cells,
   SRAM lead 0.94 ns at slow.
5. Trial 4 with the scan chains taken one clock net at a time within each
   band (``flow/scan_stitch.tcl``), since scan hops made most of the hold
   cells. Hold cells fell from 848 to 370 at global route, at the same clock
   power (10.4 mW), setup +0.31 and hold +0.09 ns.

6. Trial 5 with the ring clock's nets left to the flow's tree builder, the
   constraints read again before the repair at global route (and the stock
   repair there skipped), and the antenna repair's margin raised to 35%.
   Setup +0.20 and hold +0.10 ns, 341 hold cells, 10.4 mW.
7. The design review's fixes (``doc/design_review.rst``, rows 15 to 20): the
   balance step in timed passes of 0.10 ns a link, and a buffer beside every
   gate with more than four loads. Setup fell to +0.06 ns, at the output
   FIFO's ``out_beat_q`` register, whose clock came 0.6 ns early: 36
   registers sat directly on small gates with no buffer that the balance
   step could delay.
8. Gates as branch roots, and every register of a net that also drives gates
   behind a buffer. The least latency rose from 1.43 to 2.40 ns, but lane 3's
   pixel input registers arrived 0.68 ns after the mean at global route, over
   the 0.5 ns port bar. The chain ahead of them had 16 links counted at
   0.10 ns, and the placed links gave 0.11 to 0.15 ns each.
9. Trial 8 with the target at 95% of the registers. Stopped after the tree,
   because the link count was still wrong.
10. 0.14 ns a link and up to four passes. Stopped after the tree, because
    chains at a gate's input ran ungated (their buffers ahead of the gate
    switch while the gate is closed, which idle power pays for).
11. Chains behind a gate's output instead, target at 90%. 10.7 mW at global
    route (idle 4.5% and partial load 52.6% of full load, estimated with the
    v11 activity of those workloads), 319 hold cells, least latency 2.50 ns.
    Lane 3's pixel input registers still ended 0.77 ns after the mean: their
    branch hangs on a 700 um net from the trunk, which the global routes made
    0.5 ns slower than the placement estimate had it.
12. Trial 11's tree, with a trim after global routing: links came off the
    lowest chains whose registers arrived more than 0.3 ns after the mean.
    The links were deleted from the database inside the incremental global
    route, and the next parasitics estimate stopped the run
    (``[ERROR EST-0104] inconsistent parasitics state``).
13. The same trim through the resizer's ``remove_buffers``, and every
    register of a grouped net behind a leaf buffer, so that no register hangs
    a level above its neighbours. The trim took 18 links off 10 chains, but
    lane 2's pixel input branch ended later, not earlier (3.98 ns against a
    mean of 3.01): the link left at the chain's end now drove the 700 um net
    to the branch (0.127 pF, 0.675 ns). The trim was dropped.
14. No trim. The step counts 0.16 ns a link, so that a chain falls short at
    the tree and lands near the target once legalized and routed, and a
    branch with a functional port register aims 0.25 ns below the target.
    The offset was taken again at every level down a branch, so the output
    FIFO's registers (``out_valid`` among them) stayed 0.9 ns early. Stopped
    after the tree.
15. Trial 14 with the offset taken once. After the tree the core registers
    arrived between 2.896 and 3.513 ns at slow (median 3.186), with 211 hold
    cells from the repair there. At global route: 10.8 mW, idle 4.3% and
    partial load 52.5% of full load (estimated as in trial 11), setup +0.26
    and hold +0.05 ns, 323 hold cells. But lane 2's and lane 3's pixel input
    registers arrived 0.63 ns after the mean (3.003 ns), over the 0.5 ns port
    bar. Their branches had ended 0.42 ns past the 2.98 ns aim after the
    tree, because sub-branches below the pixel gates got chains of their own
    on top of the chain above the gate, and the routes added 0.24 ns more.
16. Port branches aim 0.6 ns below the target. At global route the port
    registers that the branch search found (pixel data, the stream FIFO's
    output registers) now lay 0.15 to 0.67 ns before the mean, and lanes 2
    and 3's class selects, which sit behind logic from the class inputs and
    which the search (through buffers only) had missed, still 0.61 to
    0.64 ns after it. With the 0.25 ns of trial 15 the registers that it
    found had lain within 0.30 ns of the mean.
17. Port registers found through up to five cells of logic from the pixel
    inputs and ``out_ready``, and back from the stream outputs (178
    registers), aiming 0.25 ns below the target. At global route every port
    register of the core clock lay between 0.30 ns before and 0.36 ns after
    the mean, by a scratch reading of the flow's estimate. This is the flow
    of the release 1.2 run (v12).

.. list-table:: Trials at global route (flow estimate, v11 activity)
   :header-rows: 1

   * - Trial
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Tree cells
     - Median latency, slow (ns)
     - SRAM lead, slow (ns)
     - Setup, hold (ns)
     - Hold cells
   * - v11 (release 1.1)
     - 22.68 (extracted)
     - 16.30
     - 3.26
     - 3,751
     - 3.425
     - 1.27
     - +0.048, +0.021
     - 1,756
   * - 1
     - 13.3
     - 16.1
     - 3.8
     - 2,905
     - 4.37
     - 1.23
     - -0.00, +0.05
     - 3,080
   * - 2
     - 10.4
     - 16.1
     - 3.6
     - 3,030
     - 3.35
     - 0.11
     - +0.21, +0.07
     - 1,907
   * - 3
     - 11.6
     - 16.1
     - 3.5
     - 3,246
     - 3.05
     - 0.48
     - +0.31, +0.10
     - 1,094
   * - 4
     - 10.45
     - 16.1
     - 3.5
     - 2,122
     - 2.96
     - 0.94
     - +0.31, +0.03
     - 848
   * - 5
     - 10.4
     - 16.1
     - 3.5
     - 2,089
     - 2.91
     - 1.02
     - +0.31, +0.09
     - 370
   * - 6
     - 10.4
     - 16.1
     - 3.5
     - 2,102
     - 2.92
     - 1.02
     - +0.20, +0.10
     - 341
   * - 7
     - 10.4
     - 16.1
     - 3.5
     - 2,352
     - 2.94
     - 0.99
     - +0.06, +0.07
     - 338
   * - 8
     - 10.8
     - 16.1
     - 3.5
     - 2,245
     - 2.96
     - 0.96
     - +0.14, -0.03
     - 329
   * - 11
     - 10.7
     - 16.1
     - 3.5
     - 2,392
     - 3.02
     - 1.00
     - +0.05, +0.08
     - 319
   * - 15
     - 10.8
     - 16.1
     - 3.5
     - 2,505
     - 2.99
     - 0.99
     - +0.26, +0.05
     - 323
   * - 16
     - 10.8
     - 16.1
     - 3.5
     - 2,502
     - 2.98
     - 0.99
     - +0.27, +0.02
     - 306
   * - 17
     - 10.7
     - 16.1
     - 3.5
     - 2,487
     - 2.99
     - 0.96
     - +0.29, +0.03
     - 314

Release 1.2 run (v12)
---------------------

``make signoff`` on a fresh clone of commit f932d6e, with ``build/`` a link
to an empty folder and the clone unchanged for the whole run, built the
block with the flow of trial 17 and gave SIGNOFF PASS at ``karri_cmp`` (30
checks passed). Its global route stage gave the same figures as trial 17.
The figures below are sign-off's on that database (typical corner for power,
the full-load bench run for activity), and the breakdown by kind is
``make clock-power`` on the same database with sign-off's extraction and
activity, which ``make signoff`` runs.

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 1079 s
   PASS  power        4 of 4 items passed, 1094 s
   port_skew/func/slow_1p08V_125C/clk: 0.35315 ns (at most 0.5), g_lane[0].lane_inst/sof_error$_DFF_PN0_/CLK at 3.013, mean 2.66; 0 of 209 port registers over
   slew/func/typ_1p20V_25C: 107.45 ps (at most 150), g_lane[2].lane_inst/descriptors.g_entry[6].entry[27]$_DFF_PN0_/CLK; 0 of 6931 pins over
   total: 43.58 mW on the run test=workload, mode func, corner typ_1p20V_25C
   SIGNOFF PASS karri_cmp: 30 passed; not applicable: frozen, rebuilt, levels, record

.. code-block:: text

   Clock power: 2487 tree cells, 210 clock gates, 6931 register clock pins, 16 SRAM clock pins, 17 other sinks
   Clock power: by kind
                               cells   internal  switching    leakage   total mW
     SRAM branch buffers          12      0.208      0.180     0.0000      0.388
     clock gates                 210      0.466      0.090     0.0001      0.556
     delay chain buffers         835      0.510      0.288     0.0001      0.798
     dummy loads                  11      0.000      0.000     0.0000      0.000
     tree buffers               1419      2.628      5.323     0.0005      7.951
   Clock power: by size
     sg13g2_buf_1                843      0.513      0.299     0.0001      0.812
     sg13g2_buf_16                35      0.587      1.157     0.0000      1.745
     sg13g2_buf_2                611      0.948      1.843     0.0001      2.792
     sg13g2_buf_4                604      0.925      1.852     0.0002      2.777
     sg13g2_buf_8                173      0.372      0.639     0.0001      1.011
     sg13g2_slgcp_1              210      0.466      0.090     0.0001      0.556
   Clock power: switching on the clock nets' wires 3.498 mW, on their sink pins 2.383 mW
   Hold cells: 314 in the database
   Hold cells: mode func    functional      worst at fast    92
   Hold cells: mode func    macro input     worst at fast    18
   Hold cells: mode func    output port     worst at fast    55
   Hold cells: mode func    scan shift hop  worst at fast   113
   Hold cells: mode func    36 with no timed path end in this mode

The script's clock group reads 9.75 mW against sign-off's 9.693 mW, because
it annotates the activity by pin name on its own (165,678 pins against
sign-off's 165,667). The buffers' internal power fell from 13.8 to 3.8 mW,
the wires' switching from 4.8 to 3.5 mW and the sink pins' from 4.1 to
2.4 mW. The delay chains of the balance step draw 0.80 mW, against 2.93 mW
for release 1.1's. The scan shift hops, 1,209 of release 1.1's hold cells,
need 113, and 18 cells sit on macro inputs, where the lead of 0.96 ns at
slow falls short of a macro's own hold (the fallback of the specification's
memory section); setup at those inputs is met with the rest.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - v11 (release 1.1)
     - v12 (release 1.2)
     - Target of this release
   * - Clock network power, full load
     - 22.678 mW
     - 9.693 mW (42.7%)
     - at most 60% (13.61 mW), met
   * - Sequential power
     - 16.304 mW
     - 16.096 mW
     - --
   * - Combinational power
     - 3.255 mW
     - 3.188 mW
     - --
   * - Standard-cell power, full load
     - 42.238 mW
     - 28.977 mW (-31.4%)
     - at most 33.8 mW, met
   * - Idle, share of full load
     - 2.983 mW, 7.1%
     - 1.270 mW, 4.4%
     - at most 15%, met
   * - Partial load, share of full load
     - 22.551 mW, 53.4%
     - 15.201 mW, 52.5%
     - at most 58%, met
   * - Tree buffers by size
     - 2,852 sg13g2_buf_8, 113 sg13g2_buf_16
     - 611 sg13g2_buf_2, 604 sg13g2_buf_4, 173 sg13g2_buf_8, 35 sg13g2_buf_16, 843 sg13g2_buf_1
     - --
   * - Core register latency at slow, least, median, most (flow report)
     - 2.705, 3.425, 4.347 ns (sign-off's extraction)
     - 2.450, 2.788, 3.201 ns
     - --
   * - Mean core clock arrival at slow (sign-off)
     - 3.237 ns
     - 2.660 ns
     - --
   * - Least SRAM lead, slow and fast (flow report)
     - 1.27, 0.54 ns
     - 0.96, 0.40 ns
     - --
   * - Hold delay cells
     - 1,756
     - 314
     - fewer than v11, met
   * - Setup, hold slack (sign-off)
     - +0.048, +0.021 ns
     - +0.585, +0.016 ns
     - met
   * - Port skew at slow, clock slew at typical (sign-off)
     - 0.307 ns, 61 ps
     - 0.353 ns, 107 ps
     - at most 0.5 ns and 150 ps, met
   * - Placed cells, without fill and decap (sign-off)
     - 51,548
     - 48,916
     - --
   * - DRC, LVS (sign-off)
     - 0, 11 of 11
     - 0, 11 of 11
     - --

The hold slack of +0.016 ns lies in the ring clock's domain, on the scan
hop from ``ring_node_inst/in_frame_q`` into the ring's acknowledge
synchronizer at the fast corner, whose tree the flow's tree builder still
builds. The clock slew rose from 61 to 107 ps at typical, because the leaf
buffers are now the smallest that meet 0.15 ns at slow.
