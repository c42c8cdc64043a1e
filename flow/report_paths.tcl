# Karri-CMP worst paths by class

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]

# Load the stage. With REPORT_SDC the stage's own constraints are not read at
# all, because OpenSTA can crash after an input delay with a reference pin is
# deleted, and the stage's constraints have such delays from the clock tree on.
if {[env_var_exists_and_non_empty REPORT_SDC]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] $::env(RESULTS_DIR)/$stage.odb
  source $::env(LAYER_PARASITICS_FILE)
} else {
  load_design $stage.odb $stage.sdc
}

# Sign-off's extraction of a routed database, one SPEF per corner
if {[info exists ::env(REPORT_SPEF_DIR)]} {
  read_spef -corner slow $::env(REPORT_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(REPORT_SPEF_DIR)/fast_1p32V_m40C.spef
}

# Read the replacement constraints from the project root, because their source
# commands name files relative to it. From the clock tree on, the constraints
# propagate every clock when ::clock_tree_built is set.
if {[env_var_exists_and_non_empty REPORT_SDC]} {
  set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
  set directory [pwd]
  cd $::env(PROJECT_DIR)
  read_sdc $::env(REPORT_SDC)
  cd $directory
  set constraints $::env(REPORT_SDC)
} else {
  set constraints $stage.sdc
}
puts "Report paths: $stage with $constraints"

# Propagate every clock on extracted wires, else estimate the wires from placement
if {[info exists ::env(REPORT_SPEF_DIR)]} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Show the clocks that the constraints made
set clocks {}
foreach clock [all_clocks] {
  set propagation [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
  lappend clocks [format "%s %.3f ns %s" [get_name $clock] [get_property $clock period] $propagation]
}
puts "Report paths: clocks [join $clocks {, }]"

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

# Worst slack of each endpoint with negative setup slack
proc failing_endpoints {arguments corner} {
  set worst [dict create]
  foreach path [find_timing_paths {*}$arguments -path_delay max -corner $corner \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  return $worst
}

# Worst path of each class at each corner, and its failing setup endpoints
set report [open $::env(REPORTS_DIR)/${stage}_path_classes.rpt w]
foreach corner {slow fast} {
  foreach {name arguments} $classes {
    if {[llength [lindex $arguments 1]] == 0} {
      puts "$name: no such cells"
      continue
    }
    set failing($name,$corner) [dict size [failing_endpoints $arguments $corner]]
    foreach delay {max min} {
      set paths [find_timing_paths {*}$arguments -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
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

# Break the worst setup path of each class at the slow corner into its parts.
# Depth counts the cells after the start point, and start is the time from the
# launch clock to the start point: clock to output, or a port's input delay.
# Launch and capture are the clock network delays that the path report gives,
# which for a port is that of its delay's reference register. A path under
# set_max_delay has no clock edges and shows none of the three.
set table [list "Setup at slow by class, $constraints, times in ns" \
  [format "%-20s %8s %10s %10s %6s %8s %8s %8s %8s %8s" class slack "fails slow" "fails fast" \
     depth start cell wire launch capture]]
foreach {name arguments} $classes {
  if {[llength [lindex $arguments 1]] == 0} continue
  set paths [find_timing_paths {*}$arguments -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend table [format "%-20s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set path_delay [$path is_path_delay]

  # Sum the cell and wire arcs of the data path
  set points [get_property $path points]
  set depth 0
  set cell 0.0
  set wire 0.0
  set start_arrival [get_property [lindex $points 0] arrival]
  set previous $start_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr depth
      set cell [expr {$cell + $arrival - $previous}]
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  set end_arrival $previous

  # Read the clock network delays from the same path's report. The report
  # searches the paths again, which frees the path ends found above.
  set launch "-"
  set capture "-"
  set start "-"
  if {!$path_delay} {
    sta::redirect_string_begin
    report_checks {*}$arguments -path_delay max -corner slow -group_path_count 1 -sort_by_slack -format full -digits 4
    set text [sta::redirect_string_end]
    set side source
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time]} {
        if {$side eq "source"} {
          set launch $delay
          set launch_time $time
        } elseif {$capture eq "-"} {
          set capture $delay
        }
      } elseif {$side eq "source" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> data_arrival]} {
        set side target
      } elseif {[string match "*slack (*" $line]} {
        break
      }
    }

    # The report's times carry the launch clock's offset, the points' arrivals don't
    if {$launch ne "-"} {
      set offset [expr {$data_arrival - $end_arrival}]
      set start [format "%.3f" [expr {$start_arrival + $offset - $launch_time}]]
      set launch [format "%.3f" $launch]
    }
    if {$capture ne "-"} {
      set capture [format "%.3f" $capture]
    }
  }
  lappend table [format "%-20s %8.3f %10d %10d %6d %8s %8.3f %8.3f %8s %8s" $name $slack \
    $failing($name,slow) $failing($name,fast) $depth $start $cell $wire $launch $capture]
}

# Whole design at each corner, every path group
foreach corner {slow fast} {
  set worst [failing_endpoints {} $corner]
  set total 0.0
  foreach slack [dict values $worst] {
    set total [expr {$total + $slack}]
  }
  set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $paths] ? [format "%.3f ns" [get_property [lindex $paths 0] slack]] : "none"}]
  lappend table [format "Setup at %s, whole design: worst slack %s, total negative slack %.3f ns, %d failing endpoints" \
    $corner $slack $total [dict size $worst]]
}
puts $report "\n[join $table "\n"]"
close $report
puts [join $table "\n"]

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
