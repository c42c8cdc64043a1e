# Karri-CMP timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
set eco_results $::env(ECO_RESULTS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(KARRI_SDC)
set_propagated_clock [all_clocks]

# Extract each corner as sign-off does
source $::env(PROJECT_DIR)/flow/extract.tcl
extract_corner slow $eco_results/eco_slow.spef
extract_corner fast $eco_results/eco_fast.spef

# Report what is left before the edits
proc report_state {label} {
  puts "ECO $label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before"

set block [ord::get_db_block]

# Note every placed cell's master and place before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair the clock nets on the extracted parasitics: a buffer beside each
# clock gate with far loads, a copy of a branch buffer for each far group of
# sinks, the buffers over the fanout limit split, and the buffers whose
# routed loads see more than 0.18 ns at slow grown, which leaves sign-off's
# 150 ps at typical with a margin
remove_fillers
global_route -start_incremental
source $::env(PROJECT_DIR)/flow/clock_fanout.tcl
split_long_clock_nets 200
buffer_gate_outputs 60
split_clock_buffers 8
source $::env(PROJECT_DIR)/flow/scan_ports.tcl
grow_clock_buffers 0.18

# Give every scan port a sg13g2_buf_8 of its own, which drives a chain end
# up to 800 um away within the transition limit
buffer_scan_ports sg13g2_buf_8
foreach inst [$block getInsts] {
  if {[string match port_scan_*_buffer [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  }
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
# The block is routed again after the repair, which moved the worst setup
# path by 0.5 to 1 ns in earlier rounds, so setup is repaired with a margin
repair_timing -setup -setup_margin 0.3 -verbose
repair_timing -hold -hold_margin 0.1 -verbose

# Legalize with every unchanged cell locked, so that only new, moved and
# resized cells move and the placement that the repair judged stays as it was
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $changed] cells added or resized"

# Take the wiring off every signal net and route the block again along the
# kept guides. This router reroutes every net that has guides, and cleared
# guides on the kept nets left 350,484 violations; the nets at macro and
# block pins cannot be routed in place at all (DRT-1010).
set nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
}
puts "ECO: wiring taken off $nets nets"

# Update the guides for the changed cells and repair antennas on them, as
# the flow's global route stage does
source $::env(PROJECT_DIR)/flow/fastroute.tcl
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing
report_state "after repair, on the global routes"

# Write the result as the global route stage of the ECO's own flow variant.
# The flow's detailed route, fill and final stages then run on it with their
# own settings: routed in this session, the block kept about 9,850
# minimum-area violations that the flow's detailed route stage does not leave.
write_db $eco_results/5_1_grt.odb
write_sdc -no_timestamp $eco_results/5_1_grt.sdc
