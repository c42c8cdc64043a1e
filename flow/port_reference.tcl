# Karri-CMP port budget reference against the mean arrival

# Load the final database at one corner with its extracted wires
read_liberty $::env(REFERENCE_LIB)
foreach lib $::env(REFERENCE_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(REFERENCE_ODB)
read_spef $::env(REFERENCE_SPEF)
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc constraints/func.sdc

# Find the reference register that the flow's constraints name for each clock
set names [dict create]
set file [open $::env(REFERENCE_SDC)]
while {[gets $file line] >= 0} {
  if {[regexp {set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    dict set names $clock $pin
  }
}
close $file

# Compare its arrival with the mean over the clock's registers, as the
# sign-off constraints measure both
foreach clock {clk ring_clk} {
  if {![dict exists $names $clock]} {
    error "the flow's constraints name no reference register for $clock"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set pin [get_pins [dict get $names $clock]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {corner mean} $means {
    set time [dict get $arrival $clock $corner]
    puts [format "Port reference: %s %s reference %s at %.4f ns, mean %.4f ns, %+.1f ps" $clock \
      [file rootname [file tail $::env(REFERENCE_SPEF)]] \
      [dict get $names $clock] [expr {$time * 1e9}] [expr {$mean * 1e9}] [expr {($time - $mean) * 1e12}]]
  }
}
