# Karri-CMP worst paths by class

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {[info exists ::env(REPORT_SPEF_DIR)]} {
  # Sign-off's extraction of a routed database, one SPEF per corner
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(REPORT_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(REPORT_SPEF_DIR)/fast_1p32V_m40C.spef
} else {
  estimate_parasitics -placement
}

# Group the endpoints and start points by the job they do
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
proc data_pins {pattern} {
  return [get_pins -of_objects [get_cells -hierarchical $pattern] -filter "lib_pin_name == D"]
}
set classes [list \
  "macro read" [list -from $macros] \
  "macro write" [list -to $macros] \
  "context loop" [list -to [data_pins *lane_inst/contexts.*]] \
  "multiply" [list -to [data_pins *lane_inst/quantizer.*]] \
  "packer" [list -to [data_pins *lane_inst/packer.*]] \
  "descriptor FIFO" [list -to [data_pins *lane_inst/descriptors.*]] \
  "merger" [list -to [data_pins merger_inst/*]] \
  "rate control" [list -to [data_pins rate_control_inst/*]] \
  "clock-gate enables" [list -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]] \
  "input ports" [list -from [all_inputs]] \
  "output ports" [list -to [all_outputs]]]

set report [open $::env(REPORTS_DIR)/${stage}_path_classes.rpt w]
foreach corner {slow fast} {
  foreach {name arguments} $classes {
    if {[llength [lindex $arguments 1]] == 0} {
      puts "$name: no such cells"
      continue
    }
    foreach delay {max min} {
      set paths [find_timing_paths {*}$arguments -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        puts [format "%-4s %-3s %-20s no path" $corner $delay $name]
        continue
      }
      set path [lindex $paths 0]
      set line [format "%-4s %-3s %-20s slack %7.3f ns  %s -> %s" $corner $delay $name \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      puts $line
      puts $report $line
    }
  }
}

# Full paths of the worst setup path in each class at the slow corner
foreach {name arguments} $classes {
  if {[llength [lindex $arguments 1]] == 0} continue
  puts $report "\n==== $name"
  sta::redirect_string_begin
  report_checks {*}$arguments -path_delay max -corner slow -fields {slew cap fanout} -digits 3 -format full_clock_expanded
  puts $report [sta::redirect_string_end]
}
close $report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
