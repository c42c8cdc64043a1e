# Karri-CMP estimated against extracted parasitics

# Read the routed database with one set of parasitics: the global routes'
# estimate with the flow's layer values, or the extraction that sign-off does.
# Each session writes the wire capacitance of the longest nets and the data
# slack of the worst setup paths, so that the two sessions can be compared.
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(RC_SOURCE)
set out $::env(RC_OUT)

# Take this session's parasitics: the global route stage's database keeps
# its routes, and the final database is extracted
if {$source eq "estimate"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(RC_LAYERS)]} {
    source $::env(RC_LAYERS)
  }
  estimate_parasitics -global_routing
} else {
  load_design 6_final.odb 6_final.sdc
  source $::env(PROJECT_DIR)/flow/extract.tcl
  foreach corner {slow fast} {
    extract_corner $corner $::env(RESULTS_DIR)/rc_compare_$corner.spef
  }
}

# Write the wire capacitance of each signal net at both corners
set nets [open $out.nets.csv w]
puts $nets "net,corner,wire_pf"
set long_nets {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
  lappend long_nets $net
  foreach corner {slow fast} {
    set cap [$net wire_capacitance [sta::find_scene $corner] max]
    puts $nets "[get_full_name $net],$corner,$cap"
  }
}
close $nets
puts "RC compare: [llength $long_nets] nets written"

# Write the worst setup paths at the slow corner
set paths [open $out.paths.csv w]
puts $paths "start,end,slack_ns"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $paths [format "%s,%s,%.4f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $paths
puts "RC compare: worst paths written"

# Time the other session's worst paths on this session's parasitics
if {[info exists ::env(RC_PAIRS)]} {
  set pairs [open $::env(RC_PAIRS)]
  gets $pairs
  set matched [open $out.matched.csv w]
  puts $matched "start,end,slack_ns"
  while {[gets $pairs line] >= 0} {
    lassign [split $line ,] start end
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -corner slow] 0]
    puts $matched [format "%s,%s,%.4f" $start $end [get_property $path slack]]
  }
  close $pairs
  close $matched
  puts "RC compare: the other session's paths timed"
}
