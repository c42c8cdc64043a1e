# Karri-CMP after global routing: repair, then antennas

# Clock path slew on the global routes first. Routes that go round the
# macros are longer than the placement estimate that the tree was built on:
# in the first trial of the clock slew repair, 16 clock pins read over the
# 0.23 ns limit here, up to 0.84 ns, where the placement estimate of the same
# database read 0.29 ns at most. Repeaters go halfway along such routes.
set ::clock_tree_built 1
source $::env(KARRI_SDC)
source $::env(PROJECT_DIR)/flow/clock_fanout.tcl
source $::env(PROJECT_DIR)/flow/clock_slew.tcl
source $::env(PROJECT_DIR)/flow/clock_lead.tcl
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
repair_clock_slew $::env(CLOCK_SLEW_ROUTED_NS) $::env(CLOCK_SLEW_REACH_UM) 6 routed

# The repeaters and grown drivers make the branches behind them earlier, on
# the port registers' branches too, which the tree's balance had placed near
# the mean: place them again on the global routes, ahead of the repairs
# (flow/clock_balance.tcl). A stage of sg13g2_buf_1 on a short net took 0.09
# to 0.10 ns at slow in sign-off's timing of v14.
balance_port_registers clk slow $::env(CLOCK_PORT_EARLY_NS) $::env(CLOCK_PORT_AIM_NS) 0.1 sg13g2_buf_1 4 routed clkport_grt

global_route -start_incremental
estimate_parasitics -global_routing

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the global routes. The reference register
# picked after the tree had drifted up to 103 ps from that mean by sign-off.
set ::clock_tree_built 1
source $::env(KARRI_SDC)
estimate_parasitics -global_routing

# Repair slew and capacitance on the global routes with the flow's margins,
# so that the delay cells of the hold repair after the tree get buffered too.
# In v7 and v8 the worst global route slew (0.91 and 0.94 ns against 0.8)
# was at such a cell's output on a long net.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup again with 0.3 ns of margin. The decap cells' Metal1 supply
# shapes lie under the signal wires, and in the first run with decap the
# rate control hold_q path read 0.21 ns worse after extraction than on the
# global routes (0.08 ns without decap), with the same wire lengths.
repair_timing -setup -setup_margin 0.3 -verbose

# Take out rebuffer chains and repair setup once more
source $::env(PROJECT_DIR)/flow/rebuffer_chains.tcl
if {[remove_rebuffer_chains 4] > 0} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.3 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_slew.rpt

# Repair setup and hold once more on the new routes. In T2 of release 1.3 the
# legalization and rerouting after the first pass left -0.15 ns of setup and
# -0.03 ns of hold, and a second pass on that database gave +0.12 and +0.09.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_second_repair.rpt
report_check_types -max_slew -max_capacitance -violators

# Repair to 65% of the limit. With 80%, the kit's deck read the worst net
# without a diode at 198.9 of 200 in the release 1.1 layout, once the
# drivers that only a higher metal joins were not counted as protection.
repair_antennas -iterations 5 -ratio_margin 35

# Clock path slew once more on the final global routes. The repairs above
# legalize and reroute, and the antenna repair changes layers: in the first
# run with the clock slew repair, one repeater's input read 0.343 ns here
# (clkbuf_slew_64/A, whose route crosses the line buffer and bank rows).
# What this pass changes gets its own antenna repair.
repair_clock_slew $::env(CLOCK_SLEW_ROUTED_NS) $::env(CLOCK_SLEW_REACH_UM) 4 routed
set slew_changes $::clock_slew_changes

# Place the port registers once more after this pass. Where that adds delay
# cells, the paths from and to those registers get a setup and hold repair.
set port_cells [balance_port_registers clk slow $::env(CLOCK_PORT_EARLY_NS) $::env(CLOCK_PORT_AIM_NS) 0.1 sg13g2_buf_1 4 routed clkport_final]
if {$port_cells > 0} {
  global_route -start_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.3 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
}
if {$slew_changes > 0 || $port_cells > 0} {
  repair_antennas -iterations 5 -ratio_margin 35
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Write the guides again to cover the diodes' connections
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# Report the clock as the repair left it
report_sram_clock_lead
report_register_latency slow
report_register_latency fast
report_worst_slack -max
report_worst_slack -min

# Report the clock path slew on the global routes against the SDC's limit,
# which the timer does not apply (flow/clock_slew.tcl)
clock_slew_report 0.23 "at global route"
clock_slew_report $::env(CLOCK_SLEW_ROUTED_NS) "at global route"
