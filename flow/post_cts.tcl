# Karri-CMP timing after the clock tree

# Hang the SRAM clock pins on their early branches
source $::env(PROJECT_DIR)/flow/sram_clock.tcl
source $::env(PROJECT_DIR)/flow/clock_lead.tcl

# Bound the leaf nets: a far group of a branch buffer's sinks gets its own
# copy of the buffer, so that no sink lies more than 200 um from its driver.
# Then drive the loads of each clock gate with far loads or more than four
# through a buffer beside the gate, and split the buffers that drive more
# than the kit's fanout limit of 8.
source $::env(PROJECT_DIR)/flow/clock_fanout.tcl
split_long_clock_nets 200
buffer_gate_outputs 60 4
split_clock_buffers 8

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(KARRI_SDC)
estimate_parasitics -placement
report_sram_clock_lead
report_worst_slack -max
report_worst_slack -min

# Size the tree's buffers to their loads: 150 ps at the slow corner leaves
# room under sign-off's 150 ps at typical once the nets are routed
source $::env(PROJECT_DIR)/flow/clock_sizing.tcl
set ::clock_buffer_sizes $::env(CLOCK_BUFFER_SIZES)
size_clock_buffers 0.15

# Hold every clock pin to the same 0.15 ns: the SDC's clock path limit of
# 0.23 ns at the slow corner, which the timer does not apply, over the ratio
# of extracted to estimated slew, up to 1.41 (runs/closure.rst). Long nets
# get repeaters and overloaded drivers are split (flow/clock_slew.tcl), and
# the tree is sized again around them.
source $::env(PROJECT_DIR)/flow/clock_slew.tcl
clock_slew_report 0.15 "after sizing"
repair_clock_slew 0.15 $::env(CLOCK_SLEW_REACH_UM) 10
size_clock_buffers 0.15
repair_clock_slew 0.15 $::env(CLOCK_SLEW_REACH_UM) 4
report_sram_clock_lead
report_worst_slack -max
report_worst_slack -min
report_register_latency slow

# Delay the register branches that arrive well before most registers
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
delay_early_registers clk slow $::env(CLOCK_BALANCE_SHARE) 0.15 0.16 sg13g2_buf_1 4 0.25
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(KARRI_SDC)
estimate_parasitics -placement
report_register_latency slow
report_worst_slack -max
report_worst_slack -min

# Mend the delay chains' last stages and what the chains moved
repair_clock_slew 0.15 $::env(CLOCK_SLEW_REACH_UM) 6
report_register_latency slow

# End each scan chain on a flop whose clock arrives near the mean
source $::env(PROJECT_DIR)/flow/scan_ends.tcl
place_scan_ends 0.15 800
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks, then legalize
repair_timing_helper

# Take out rebuffer chains and repair once more
source $::env(PROJECT_DIR)/flow/rebuffer_chains.tcl
if {[remove_rebuffer_chains 4] > 0} {
  estimate_parasitics -placement
  repair_timing_helper
}
detailed_placement
estimate_parasitics -placement
report_sram_clock_lead
report_worst_slack -max
report_worst_slack -min
report_register_latency slow
report_register_latency fast
