# Karri-CMP slew estimated at global route against sign-off's extraction

# Reads the pins of sign-off's slow-corner slew report (SLEW_REPORT) and writes
# each pin's slew (ns, the SDC's unit) in one session: the global route stage's database with the
# flow's estimate (SLEW_SOURCE=estimate), or the final database with sign-off's
# extracted parasitics (SLEW_SOURCE=extract, SLEW_SPEF). The ratio of the two
# sets the flow's SLEW_MARGIN (doc/floorplan.rst, Repair margins).
source $::env(SCRIPTS_DIR)/load.tcl

set pins {}
set report [open $::env(SLEW_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
  }
}
close $report
if {[llength $pins] == 0} {
  error "slew compare: no violating pin read from $::env(SLEW_REPORT)"
}

if {$::env(SLEW_SOURCE) eq "estimate"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(SLEW_SPEF)
}

set out [open $::env(SLEW_OUT) w]
puts $out "pin,net,slew_ns"
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "slew compare: pin $name is not in this database"
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  puts $out [format "%s,%s,%.4f" $name $net [get_property $pin slew_max]]
}
close $out
puts "Slew compare: [llength $pins] pins written to $::env(SLEW_OUT)"
