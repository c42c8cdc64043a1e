# Karri-CMP clock arrival at the input port registers

# Sign-off times the port budgets from the mean clock arrival at all the
# registers of a clock and holds every port register within 0.5 ns of it.
# The tree builder balances the pixel input registers, which sit behind one
# gate on the free clock, against the registers behind three, through long
# chains of delay buffers, so they arrive late. Hang each late subtree on an
# earlier tap of its own delay chain, so that its registers arrive near the mean.

proc instance_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc pin_arrival {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc advance_input_registers {clock_port target_ns} {
  set block [ord::get_db_block]

  # Mean arrival over every register of the clock
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "Port clock: mean arrival %.3f ns over %d registers" $mean [llength $arrivals]]

  # Registers that a pixel port reaches through up to four cells
  set flops [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match pix* [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 5 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
          dict set flops [$inst getName] $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  set flops [dict values $flops]
  puts "Port clock: [llength $flops] registers behind the pixel ports"
  set moved {}
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    set late [expr {[pin_arrival $clock_pin] - $mean - $target_ns}]
    if {$late <= 0} continue

    # Walk up the clock path: the driver of each net and its input arrival
    set chain {}
    set net [$clock_pin getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver [[$net getFirstOutput] getInst]
      set input [instance_input $driver]
      lappend chain [list $driver $input [pin_arrival $input]]
      set net [$input getNet]
    }

    # Take the lowest instance fed by a delay buffer, and move its input up
    # the chain until the shift covers the lateness
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
      lassign [lindex $chain [expr {$index + 1}]] upper
      if {[string match delaybuf_* [$upper getName]]} break
    }
    lassign [lindex $chain $index] inst input arrival
    if {[lsearch -exact $moved [$inst getName]] >= 0} continue
    set tap ""
    for {set up [expr {$index + 1}]} {$up < [llength $chain]} {incr up} {
      lassign [lindex $chain $up] upper upper_input upper_arrival
      if {![string match delaybuf_* [$upper getName]]} break
      if {[llength [[$upper_input getNet] getITerms]] >= 8} continue
      set tap [list [$upper_input getNet] $upper_arrival]
      if {$arrival - $upper_arrival >= $late} break
    }
    if {$tap eq ""} continue
    lassign $tap tap_net tap_arrival
    $input disconnect
    $input connect $tap_net
    lappend moved [$inst getName]
    puts [format "Port clock: %s moved from %.3f to %.3f ns for %s (%.3f late)" [$inst getName] $arrival $tap_arrival [$flop getName] $late]
  }
  puts "Port clock: [llength $moved] subtrees moved to earlier taps"
}
