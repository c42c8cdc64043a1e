Runs of the physical flow
=========================

Each row is one run of the flow on this machine, through the stage named.
Slack is the worst over the slow and fast corners at that stage, with the
parasitics that the stage has (placement estimates, global routes, or
extraction at the final stage). Area is the standard-cell area with the
macros, as the flow's design-area report gives it. The records beside this
table explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2, utilization)
   * - First placement at CONTEXTS = 8 (placement record)
     - 84ea531, 8721a3f
     - placement
     - -0.243
     - -2.24
     - not read
     - --
     - --
     - 53.3% after placement
   * - Timing fixes in the lane (placement record)
     - 491eaf4
     - placement
     - +0.474
     - 0
     - not read
     - --
     - --
     - not recorded
   * - Stock tree (clock tree record)
     - 546fd89
     - clock tree
     - +0.01
     - 0
     - +0.05
     - --
     - --
     - not recorded
   * - Own tree, first trial (clock tree record)
     - 546fd89
     - clock tree
     - +0.03
     - 0
     - +0.04
     - --
     - --
     - 1,692,821, 57% before hold repair
   * - Own tree, root at the pin (clock tree record)
     - 546fd89
     - clock tree
     - +0.03
     - 0
     - +0.04
     - --
     - --
     - 1,692,821, 57% before hold repair
   * - Global route with the tree's non-default rule (global route record)
     - 546fd89
     - global route, stopped in timing repair
     - -1.72
     - -135.26
     - not read
     - 0 after 10 extra iterations
     - --
     - --
   * - Current netlist (routing record)
     - 491eaf4, e6cc652
     - placement
     - not read
     - --
     - --
     - --
     - --
     - 1,579,972, 53%
   * - Current netlist (routing record)
     - 491eaf4, e6cc652
     - clock tree
     - +0.08
     - 0
     - +0.05
     - --
     - --
     - 1,705,723, 58% before hold repair
   * - Current netlist (routing record)
     - 491eaf4, e6cc652
     - global route
     - +0.03
     - 0
     - +0.04
     - 0 after 5 extra iterations
     - --
     - 1,717,293, 58%
   * - Current netlist (routing record)
     - 491eaf4, e6cc652
     - detailed route and fill; final report stopped (PSM-0069)
     - -0.44 (extracted)
     - -1.02
     - -0.44 (extracted)
     - 0
     - 0
     - 1,717,756, 58%
   * - ECO, third round (routing record)
     - 491eaf4, e6cc652
     - whole block routed again, fill, final report
     - -1.413 (extracted)
     - -25.70
     - -1.277 (extracted)
     - --
     - 0
     - --
   * - Whole sign-off (sign-off record)
     - 491eaf4, e6cc652
     - sign-off of the routed database before the ECO
     - -0.442
     - -1.016
     - -0.438
     - --
     - see the record
     - --
   * - Checked ring, idle lane gate, new grid and tree (second sign-off record)
     - e4f12fb, a770988
     - placement
     - +0.44
     - 0
     - not read
     - --
     - --
     - 1,583,445, 53%
   * - Checked ring, idle lane gate, new grid and tree (second sign-off record)
     - e4f12fb, a770988
     - clock tree, after repair
     - +0.01
     - 0
     - +0.05
     - --
     - --
     - 440 hold buffers
   * - Checked ring, idle lane gate, new grid and tree (second sign-off record)
     - e4f12fb, a770988
     - global route, after repair
     - -0.14
     - -0.17
     - not read
     - 0
     - --
     - 1,662,736, 56%
   * - Checked ring, idle lane gate, new grid and tree (second sign-off record)
     - e4f12fb, a770988
     - detailed route, fill, final report
     - -0.948 (extracted)
     - -2.39
     - -0.157 (extracted)
     - --
     - 0
     - 1,663,090, 56%
   * - Whole sign-off before the ECO (second sign-off record)
     - f5b3ff6, a770988
     - sign-off of the routed database
     - -0.948
     - -2.389
     - -0.157
     - --
     - DRC and routing pass
     - --
   * - ECO, second round (second sign-off record)
     - f5b3ff6, 811fc12
     - whole block routed again, fill, final report
     - -0.549 (extracted); -0.150 at sign-off
     - --
     - +0.017 (extracted)
     - --
     - 9,854 minimum-area at sign-off
     - --
   * - ECO, third round (second sign-off record)
     - f5b3ff6, 8656101
     - antennas on global routes, routed once, final report
     - -0.543 (extracted); -0.148 at sign-off
     - --
     - +0.050 (extracted)
     - --
     - 9,855 minimum-area, 2 antenna at sign-off
     - --
   * - v3 rebuilt at the start of the closure round (closure record)
     - 4710bb8
     - detailed route, fill, final report
     - -0.948 (extracted)
     - -2.39
     - -0.157 (extracted)
     - --
     - 0
     - 1,663,090, 56%
   * - v4: registered lane outputs, fitted parasitics, limits (closure record)
     - RTL 73ccb5f; flow of a working tree not kept, whose changes landed in c6a4df4 to 9f14920
     - detailed route, fill, final report
     - -0.105 (extracted)
     - -0.10
     - -0.299 (extracted)
     - 0
     - 0
     - not recorded
   * - v5: gate buffers, scan ends after the tree (closure record)
     - RTL 73ccb5f; flow of c6a4df4 to 9f14920, clock tree step as in 93bb3eb
     - detailed route, fill, final report
     - -0.314 (extracted)
     - -0.31
     - +0.083 (extracted)
     - 0
     - 0
     - not recorded
   * - ECO on v5, first round (closure record)
     - 49e1d1b
     - repair on extraction, stock detailed route, fill, final report
     - -0.056 (extracted)
     - -0.06
     - -0.591 (extracted)
     - --
     - 0
     - --
   * - ECO on v5, second round (closure record)
     - a9df462
     - repair on extraction, stock detailed route, fill, final report
     - -0.006 at sign-off
     - -0.01
     - +0.010 at sign-off
     - --
     - 0
     - --
   * - v6: every fix, from an empty build folder (closure record)
     - a9df462
     - detailed route, fill, final report; whole sign-off run
     - +0.157 (extracted), met at sign-off
     - 0
     - +0.026 (extracted, fast)
     - 0
     - 0; DRC and LVS pass at sign-off
     - 882,677 um2 of cells
   * - v7: port clock through logic, from a fresh clone (closure record)
     - 12090a3
     - detailed route, fill, final report; --only slack,clocks,electrical
     - +0.309 (extracted), +0.309 at sign-off
     - 0
     - -0.001 (extracted, fast); -0.005 at sign-off
     - 0
     - 0
     - 1,714,458 um2, 58%
   * - v8: slew margin 35, capacitance margin 30, from a fresh clone (closure record)
     - 936f097
     - detailed route, fill, final report; whole sign-off run
     - +0.095 (extracted), +0.095 at sign-off
     - 0
     - +0.055 (extracted, fast and at sign-off)
     - 0
     - 0; DRC and LVS pass at sign-off
     - 1,718,807 um2, 58%
   * - v9: slew repaired again after hold repair; make signoff from a fresh clone (closure record)
     - e1d6799 (run at deae5cc)
     - detailed route, fill, final report; whole sign-off run, SIGNOFF PASS
     - +0.076 (extracted), +0.077 at sign-off
     - 0
     - +0.054 (extracted, fast), +0.049 at sign-off
     - 0
     - 0; DRC and LVS pass at sign-off
     - 1,718,825 um2, 58%
   * - v10: make signoff again from a fresh clone (closure record)
     - 4e9bfcc (flow of e1d6799)
     - detailed route, fill, final report; whole sign-off run, SIGNOFF PASS
     - +0.077 at sign-off (database equal to v9's)
     - 0
     - +0.049 at sign-off
     - 0
     - 0; DRC and LVS pass at sign-off
     - 1,718,825 um2, 58%
   * - d1: SRAM grid halo 5 um and decap before detailed routing (power grid record)
     - 1c450ef
     - detailed route, fill, final report; whole sign-off run, SIGNOFF FAIL (slack, and record for two new figures)
     - -0.047 (extracted), -0.046 at sign-off
     - -0.05
     - +0.031 (extracted, fast), +0.018 at sign-off
     - 0
     - 0; DRC and LVS pass at sign-off with 70,469 decap cells
     - 1,719,257 um2, 58%
   * - d2: setup repaired again after global routing with 0.3 ns of margin (power grid record)
     - e8f0ab6
     - detailed route, fill, final report; --only slack
     - +0.048 (extracted), +0.048 at sign-off
     - 0
     - +0.034 (extracted, fast), +0.021 at sign-off
     - 0
     - 0
     - 1,719,344 um2, 58%
   * - P: the three power workloads with the idle window, on release 1.0's database (power workloads record)
     - 2ad14c7
     - no flow stage; --only power for each workload
     - --
     - --
     - --
     - --
     - --
     - idle 2.944 of 42.180 mW (7.0%), partial 53.4%
   * - R: port budget reference by corner, on release 1.0's database (port budget reference record)
     - 93da7fb
     - no flow stage; scratch timing sessions
     - --
     - --
     - --
     - --
     - --
     - two-corner pick within 2.3 ps of each corner's own
   * - v11: make signoff from a fresh clone, release 1.1 (power grid record)
     - e8f0ab6
     - detailed route, fill, final report; whole sign-off run, SIGNOFF PASS
     - +0.048 (extracted), +0.048 at sign-off (database equal to d2's)
     - 0
     - +0.034 (extracted, fast), +0.021 at sign-off
     - 0
     - 0; DRC and LVS pass at sign-off
     - 1,719,344 um2, 58%
   * - A: stricter antenna reading of the v11 GDS, every diode discounted (stricter antenna record)
     - 39165ed
     - no flow stage; KLayout on the v11 GDS
     - --
     - --
     - --
     - --
     - 0 antenna items; worst ratio 198.9 of 200 on a net without a diode
     - --
   * - Clock trial 1: stock builder, no insertion delay, sg13g2_buf_2 floor (clock power record)
     - f95b579 and uncommitted trial scripts
     - global route
     - -0.00
     - 0
     - +0.05
     - 0
     - --
     - not recorded
   * - Clock trial 2: own tree, leaves of 60 um, no balancing (clock power record)
     - uncommitted trial scripts
     - global route
     - +0.21
     - 0
     - +0.07
     - 0
     - --
     - not recorded
   * - Clock trial 3: leaves of 150 um, each early leaf delayed (clock power record)
     - uncommitted trial scripts
     - global route
     - +0.31
     - 0
     - +0.10
     - 0
     - --
     - not recorded
   * - Clock trial 4: register branches delayed from the root down (clock power record)
     - uncommitted trial scripts
     - global route
     - +0.31
     - 0
     - +0.03
     - 0
     - --
     - not recorded
   * - Clock trial 5: trial 4 with scan chains ordered by clock net (clock power record)
     - uncommitted trial scripts
     - global route
     - +0.31
     - 0
     - +0.09
     - 0
     - --
     - not recorded
   * - Clock trial 6: ring nets to the stock builder, constraints read again at global route (clock power record)
     - uncommitted trial scripts
     - global route
     - +0.20
     - 0
     - +0.10
     - 0
     - --
     - not recorded
   * - Clock trial 7: review fixes, first form (clock power record)
     - uncommitted trial scripts
     - global route
     - +0.06
     - 0
     - +0.07
     - 0
     - --
     - not recorded
   * - Clock trial 8: gates as branch roots (clock power record)
     - uncommitted trial scripts
     - global route
     - +0.14
     - 0
     - -0.03
     - 0
     - --
     - not recorded
   * - Clock trials 9 and 10: stopped after the tree (clock power record)
     - uncommitted trial scripts
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - not recorded
   * - Clock trial 11: chains behind gate outputs, target 90% (clock power record)
     - uncommitted trial scripts
     - global route
     - +0.05
     - 0
     - +0.08
     - 0
     - --
     - not recorded
   * - Clock trial 12: trim of late chains by deleting links (clock power record)
     - uncommitted trial scripts
     - global route, stopped (EST-0104)
     - --
     - --
     - --
     - --
     - --
     - not recorded
   * - Clock trial 13: trim through remove_buffers (clock power record)
     - uncommitted trial scripts
     - global route
     - not read
     - not read
     - not read
     - 0
     - --
     - not recorded
   * - Clock trial 14: 0.16 ns a link, port offset taken at every level (clock power record)
     - uncommitted trial scripts
     - clock tree
     - +0.46
     - 0
     - -0.06
     - --
     - --
     - not recorded
   * - Clock trial 15: port offset taken once, 0.25 ns (clock power record)
     - e9ebfbb
     - global route
     - +0.26
     - 0
     - +0.05
     - 0
     - --
     - not recorded
   * - Clock trial 16: port offset 0.6 ns (clock power record)
     - 2777509
     - global route
     - +0.27
     - 0
     - +0.02
     - 0
     - --
     - not recorded
   * - Clock trial 17: port registers found through logic (clock power record)
     - f932d6e
     - global route
     - +0.29
     - 0
     - +0.03
     - 0
     - --
     - not recorded
   * - v12: make signoff from a fresh clone, release 1.2 (clock power record)
     - f932d6e
     - detailed route, fill, final report; whole sign-off run, SIGNOFF PASS
     - +0.585 (extracted), +0.585 at sign-off
     - 0
     - +0.018 (extracted, fast), +0.016 at sign-off
     - 0
     - 0; DRC and LVS pass at sign-off
     - 1,647,488 um2, 56%
   * - B: stricter antenna reading of the v12 GDS (stricter antenna record)
     - f932d6e
     - no flow stage; KLayout on the v12 GDS
     - --
     - --
     - --
     - --
     - 20 items at the limit of 200 (two cells, worst 201.4); 56 gate polygons over 180
     - --
   * - T1: the flow at 7.143 ns, release 1.2 RTL (speed grade record)
     - 83f63cf's constraints on 1bafa09
     - global route
     - -0.11 (-0.192 after the tree, one endpoint behind 25 rebuffer cells)
     - not recorded after the repair
     - +0.09
     - 0
     - --
     - 1,644,015 um2, 55%
   * - T1 tree database with the rebuffer chain removed and repaired once
       more (speed grade record)
     - 83f63cf's constraints on 1bafa09
     - tree, placement estimate, scratch session
     - +0.15
     - 0
     - +0.10
     - --
     - --
     - not recorded
   * - T2: predictor and fill compares side by side (speed grade record)
     - 422b4f0
     - global route
     - -0.15 (+0.140 after the tree)
     - -0.23
     - -0.03
     - 0
     - --
     - 1,644,269 um2, 55%
   * - T2 global route database with a second setup and hold repair (speed
       grade record)
     - 422b4f0
     - global route, scratch session
     - +0.12
     - 0
     - +0.09
     - not read
     - --
     - not recorded
   * - Rebuild of v12 at commit c68dfda for the measurement at 7.143 ns
       (speed grade record)
     - c68dfda
     - detailed route, stopped in its fourth antenna round
     - --
     - --
     - --
     - 0
     - --
     - --
   * - v13: make signoff from a fresh clone, release 1.3 attempt (speed grade
       record)
     - 6286557
     - detailed route, fill, final report; both whole sign-off runs, SIGNOFF
       FAIL on the port skew (0.564 ns, three lane 0 input registers)
     - +0.251 at 7.143 ns (extracted), +0.251 at sign-off (140 MHz), +1.441
       (120 MHz)
     - 0
     - +0.052 (extracted, fast), +0.061 at sign-off
     - 0
     - 0; DRC and LVS pass at sign-off
     - 1,655,920 um2, 56%
   * - Port register ECO on the v13 database, two attempts (speed grade
       record)
     - eco_port_skew.tcl, uncommitted versions
     - in-place detailed route, stopped with DRT-1010 (34 nets, then 10 more)
     - --
     - --
     - --
     - --
     - --
     - --
   * - C: stricter antenna reading of the v13 GDS (stricter antenna record)
     - 6286557
     - no flow stage; KLayout on the v13 GDS
     - --
     - --
     - --
     - --
     - 4 gate polygons over 200 (worst 200.3), none over 220, 30 over 180
     - --
   * - Release 1.2 (tag ``v1.2``) rebuilt through global placement, for the
       released database's chain lengths (integration guide, Scan)
     - c68dfda
     - global placement, chains stitched: 13 of 457 flops, 2 of 456, ring
       chain 78
     - not read
     - --
     - --
     - --
     - --
     - 1,599,149 um2, 54%
   * - Global placement with its hook left out, the scan chain fault (own
       checks record)
     - e992634 with the new ``scripts/check_floorplan.tcl``
     - global placement, no chain stitched; the floorplan check fails on the
       scan chain item alone
     - not read
     - --
     - --
     - --
     - --
     - 1,598,840 um2, 54%
   * - Clock slew trial 1, placement estimate only, delays marked invalid
       each round (clock slew record)
     - 86debb2's ``flow/clock_slew.tcl`` in an earlier form, on the v13
       placement of 0c8af5d
     - global route
     - +0.13
     - not recorded
     - +0.10
     - 0
     - --
     - 1,645,293 um2, 56% at the stage's start
   * - Clock slew trial 5: loads across a macro left to the repair on the
       global routes (clock slew record)
     - 86debb2's flow files, on the v13 placement of 0c8af5d
     - global route; 0 clock pins over 0.16 ns there
     - +0.25
     - not recorded
     - +0.10
     - 0
     - --
     - 1,643,471 um2, 55% at the stage's start
   * - v14a: make signoff from a fresh clone, one clock slew pass on the
       global routes (clock slew record)
     - 86debb2
     - detailed route, fill, final report; both whole runs SIGNOFF OPEN on
       the port skew (0.614 ns); ``make clock-slew`` failed on one pin
       (0.2428 ns at slow)
     - +1.540 (120 MHz), +0.350 (140 MHz) at sign-off
     - 0
     - +0.053 at sign-off
     - 0
     - 0; DRC and LVS pass at sign-off
     - not recorded
   * - v14: make signoff from a fresh clone, second clock slew pass after the
       antenna repair (clock slew record)
     - fdc843e
     - detailed route, fill, final report; both whole runs SIGNOFF OPEN on
       the port skew (0.619 ns); ``make clock-slew`` 12 of 12
     - +1.503 (120 MHz), +0.313 (140 MHz) at sign-off
     - 0
     - +0.048 at sign-off
     - 0
     - 0; DRC and LVS pass at sign-off
     - not recorded
   * - T1 of the port register balance: also on the placement estimate
       after the tree (port skew record)
     - dc35964 before its commit
     - global route, stopped in the repair after the first clock slew pass;
       port registers -0.192 to +0.403 ns of the mean there
     - +0.12 after the tree
     - not recorded
     - +0.09 after the tree
     - not recorded
     - --
     - not recorded
   * - T2 of the port register balance: global route only, from v14's tree
       database (port skew record)
     - dc35964
     - global route; port registers -0.160 to +0.187 ns of the mean at slow
       (v14: -0.656 to +0.165)
     - +0.25
     - not recorded
     - +0.10
     - 0
     - --
     - not recorded
   * - v15: make signoff from a fresh clone, port registers placed again on
       the global routes (port skew record)
     - 26f0a7d
     - detailed route, fill, final report; both whole runs SIGNOFF PASS
       (port skew 0.280 ns); ``make clock-slew`` 12 of 12
     - +1.508 (120 MHz), +0.318 (140 MHz) at sign-off
     - 0
     - +0.044 at sign-off
     - 0
     - 0; DRC and LVS pass at sign-off
     - 822,146 um2 (sign-off's cell area)
