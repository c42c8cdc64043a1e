Second sign-off: checked ring, idle lane gate, new grid and tree
================================================================

This run takes the RTL after the second review and the idle power fix
(commits e4f12fb to f5b3ff6, RTL changes in ``runs/rtl_freeze.rst``) through
the whole flow again from synthesis, with the power grid fixed in
``flow/pdn.tcl`` and the clock tree of smaller buffers
(``runs/clock_tree.rst``). The flow ran on eight threads in ``build/flow``.
The block is flat, so the timing below is the block's flat timing.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - placement
     - +0.44
     - not read
     - 1,583,445 um2, 53%
   * - clock tree, after repair
     - +0.01
     - +0.05
     - 440 hold buffers; SRAM clock lead 1.144 ns at slow, 0.511 ns at fast
   * - global route, after repair
     - -0.14
     - not read
     - no overflow; 160 hold buffers
   * - detailed route
     - --
     - --
     - 0 violations, 0 antenna violations, 35 minutes
   * - final report (extracted)
     - -0.948
     - -0.157 slow, -0.105 fast
     - 1,663,090 um2, 56%

Sign-off on the database before the ECO
---------------------------------------

``signoff run ... --only`` with every layout and timing check except drc and
lvs ran on the routed database before the ECO (``build/signoff/base-v3``).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failing item
   * - grid, ir
     - pass
     - the strap pair on the bank block's centre line reaches every VSS pin
   * - slack
     - fail
     - setup -0.948 ns at slow, ``unit_enable`` of lane 3 into rate
       control; hold -0.157 ns at slow, -0.037 ns at fast (``pix0_valid``
       into the input register, which now runs on the free clock)
   * - clocks
     - fail
     - port skew 0.855 ns at slow at the scan_out ports, whose chain tails
       sit deep in the gated contexts of lane 1; clock slew 224.7 ps at
       typical at 25 pins
   * - electrical
     - fail
     - 16 scan ports meet logic with no buffer of their own; a few slew and
       capacitance misses
   * - power
     - pass
     - 50.56 mW for the workload, of which the macros 13.88 mW

The worst setup path shows the cause: the lane's ``unit_enable`` flop drives
0.24 pF across the block to rate control with a 1.5 ns edge, and the flow's
hold repair had put two delay cells on the same path.

.. code-block:: text

   g_lane[3].lane_inst/unit_enable$_DFF_PN0_/Q   fanout 8  0.24 pF  slew 1.53  delay 1.39   4.98 ^
   g_lane[3].lane_inst/_12917_/Y (nand2_1)        0.11 pF  slew 1.19  delay 1.66   6.65 v
   ...
   rate_control_inst/hold16383/X (dlygate4sd3_1)                      delay 0.64  11.96 ^
   rate_control_inst/hold16384/X (dlygate4sd3_1)                      delay 0.64  12.66 v
   rate_control_inst/g_lane[3].hold_q$_DFFE_PN0P_/D                               12.77   slack -0.95

ECO
---

``flow/eco.tcl`` reads the routed database, extracts each corner as sign-off
does, splits clock buffers over the fanout limit, buffers every scan port,
grows the clock buffers whose routed loads see more than 0.18 ns at slow, and
repairs slew, capacitance, setup and hold. Every unchanged cell is locked
around legalization. The block is then routed again along its guides, the
antennas are checked and the rows filled.

Routing only the nets whose pins changed did not work with this router. It
routes every net that has guides, so the kept nets were laid twice (91,445
violations in the first pass), and with the kept nets' guides cleared the
router still counted 350,484 violations against their wires. The nets at the
macro and block pins cannot be read back at all (``DRT-1010``, short off-grid
jogs at the pins). The whole block is therefore routed again, which takes
about 35 minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Repair result (before routing again)
     - After routing again (final report, extracted)
   * - first, with the scan tails moved
     - 76 cells, 38 hold buffers; seven chains had their late tail segment
       moved so that each ends near the median clock arrival
     - setup +0.06, hold +0.05 ns
     - setup -0.64 ns at slow (own timing run on the ECO's parasitics):
       the moved segments put flop outputs on long new scan links, which the
       repair did not see because they had no parasitics, and the merger's
       functional nets on those flops reached 2.75 ns slews
   * - second (kept), tails left in place
     - 133 cells: 84 hold buffers, 21 cells resized, 16 scan port buffers,
       5 clock buffers grown, 6 repair buffers
     - setup +0.149 ns (margin asked 0.3), hold +0.05 ns
     - setup -0.549 ns at slow, hold +0.017 ns at slow and +0.047 ns at fast;
       0 router violations, 0 antenna violations

The routing again moves the worst setup paths by 0.5 to 0.7 ns, because the
long nets from each lane's ``unit_enable`` to rate control and the merger's
bank-read nets get different detailed routes. The ECO's own report after
routing, taken in the same session from a second extraction, read setup
-1.35 ns, 0.8 ns below the flow's final report on the same database. The
cause was not found (the session had scaled each corner's parasitics once
already), so that report is not used, and the figures above come from the
flow's final report of the ECO database.

Whole sign-off run before the ECO
---------------------------------

The whole run in every mode (func, shift, capture) at the slow, typical and
fast corners, on the routed database before the ECO:

.. code-block:: text

   signoff run signoff/karri_cmp.toml -j 6 --out build/signoff/full-base-v3
   SIGNOFF OPEN karri_cmp (not signed off): 26 passed; open: slack, clocks, electrical, goals, record;
   not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failing item
   * - lock, design, size, structure, equiv, rtl, crossings, placement,
       macros, grid, routing, antenna, parasitics, corners, ir, sdc,
       constrained, exceptions, faults
     - pass
     - 37,690 logic cells; 0 router violations; IR drop 1.28% on VSS and
       0.15% on VDD (limit 3%)
   * - bench, coverage, mutants, gatesim
     - pass
     - 12 runs; 100% of lines and branches; mutants 30 of 30 and 20 of 20;
       24 of 24 gate simulations (2,744 s)
   * - drc, lvs
     - pass
     - 862 KLayout rules with the extra rules (4,789 s); LVS 11 of 11
   * - power
     - pass
     - 50.56 mW for the workload, of which the macros 13.88 mW
   * - slack
     - open
     - setup -0.948 ns at slow (5 endpoints, ``unit_enable`` into rate
       control); hold -0.157 ns at slow (21 endpoints, rate control and the
       packer's scan inputs), -0.037 ns at fast (``pix0_valid`` into the
       input register)
   * - clocks
     - open
     - port skew 0.855 ns at slow against 0.5 ns (7 of 209 port registers,
       the scan_out chain tails in lane 1's contexts); clock slew 224.7 ps at
       typical against 150 ps (25 pins, ungated flops of the banks and the
       merger on long leaf nets)
   * - electrical
     - open
     - 16 scan ports meet logic with no buffer of their own; 2 slew misses
       (bank A_DIN at slow) and 7 capacitance misses
   * - goals
     - open
     - ``bench_frame_cycles`` 32,771 against 32,768
   * - record
     - open
     - ``runs/signoff.csv`` has no row yet

Sign-off run on the ECO database
--------------------------------

The same whole run was started on the database of the second ECO round
(``-D final=.../eco``) and stopped by hand before drc, gatesim and mutants had
finished, once routing had failed, so that the third round could use the
machine. The checks that finished:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failing item
   * - lock, design, size, structure, equiv, bench, antenna, grid,
       crossings, placement, parasitics, corners, coverage, macros, lvs,
       exceptions, constrained, sdc, power, rtl
     - pass
     - equiv proves the ECO netlist against the synthesized one
   * - slack
     - open
     - setup -0.150 ns at slow, 1 endpoint (``unit_enable`` of lane 3 into
       rate control); hold met at every corner and mode
   * - routing
     - fail
     - 8,330 Metal2, 1,103 Metal3 and 421 Metal4 minimum-area violations and
       2 Metal2 spacing violations, which the router had not reported
   * - clocks
     - open
     - port skew 0.860 ns (the same scan tails); clock slew 219.7 ps at 20
       pins, after 5 clock buffers were grown
   * - electrical
     - open
     - every scan port buffered and every fanout met; 2 slew and 7
       capacitance misses remain

In that round the detailed router ran a second time, over the wires of its
first pass, after an antenna repair. The third round therefore repaired
antennas on the global routes and routed once, as the flow does, but the
minimum-area violations stayed, so the second pass was not their cause:

.. code-block:: text

   signoff run ... -D final=.../eco3 --only structure,equiv,routing,antenna,slack,clocks,electrical,grid
   FAIL  antenna   2 nets: merger_inst/net14438 on Metal3 (ratio 678.16, at most 200), net15647 on Metal4 (218.57)
   OPEN  slack     setup -0.148 ns at slow, 1 endpoint (unit_enable of lane 3 into rate control); hold +0.046 ns
   FAIL  routing   Min_Area 8,326 on Metal2, 1,109 on Metal3, 420 on Metal4; 1 TopMetal1 spacing to VDD
   OPEN  clocks    port skew 0.855 ns; clock slew 219.1 ps at 24 pins
   OPEN  electrical  2 slew and 6 capacitance misses
   PASS  structure, equiv, grid

The flow's own detailed route, in its own session from the global-route
database, leaves none of these, while every detailed route in the ECO
session over the whole block does. The cause was not found in this session.
Until it is, ``make signoff`` runs the ECO and gives its database the checks
that it changes, but the whole run judges the routed database before the
ECO.

Power
-----

Standard-cell power is the total less the macros, read by
``scripts/power_ratios.py`` from the ``--only power`` runs of each workload
on the ECO database (``make power-ratios``). The database before the ECO
gave the same figures within 0.01 mW.

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Macros (mW)
     - Standard cells (mW)
     - Share of full load
     - Limit
   * - full (test=workload)
     - 50.58
     - 13.88
     - 36.70
     - 100%
     -
   * - idle (test=idle)
     - 5.20
     - 0.04
     - 5.16
     - 14.1%
     - 15%, met
   * - partial (test=partial)
     - 26.65
     - 6.75
     - 19.90
     - 54.2%
     - 58%, met

Against the first sign-off run, idle standard-cell power fell from 11.34 to
5.16 mW, because the lanes' unit gates now close while a lane is idle, and
full-load standard-cell power fell from 48.13 to 36.70 mW with the smaller
clock buffers. In the idle run 3.70 mW is still clock power: the trunk down to
the unit gates and the ungated registers with their delay chains, which run
at the full clock rate. The margin under 15% is small.

Own checks
----------

.. code-block:: text

   make scan-sim OWN_DESIGN=.../eco/6_final.odb    17 passed, 0 failed (16 chains, 6,671 flops, each on one chain)
   make gate-share OWN_DESIGN=.../eco/6_final.odb  PASS  gate share: 6644 of 6671 flops behind sg13g2_slgcp_1, 99.6%
   make xprop                                      5 passed, 0 failed
   make power-ratios                               2 passed, 0 failed

The same scan and gate-share runs on the database before the ECO gave the
same results.

Hand-off views
--------------

``make views VIEW_SOURCE=.../base VIEWS=build/views-base`` wrote the LEF
abstract, the netlist, the GDS, a timing model and parasitics for the slow
and for the fast corner, each corner in a session of its own, and the SDC.
The sessions read worst setup -0.94 ns and hold -0.16 ns at slow, and setup
+3.26 ns and hold -0.06 ns at fast, in line with the sign-off run. The views
have not been checked against a signed-off layout or used at a top level.
