# Karri-CMP clock buffer sizes

# Start every tree buffer at the smallest size and grow only those whose
# loads then see more than the target slew, one size at a time, so that the
# tree's power follows its load.
proc size_clock_buffers {target_ns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sizes $::clock_buffer_sizes

  # Collect the tree's buffers
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)_|_driver$} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }

  # Start from the smallest size
  set smallest [$db findMaster [lindex $sizes 0]]
  foreach inst $buffers {
    $inst swapMaster $smallest
  }
  estimate_parasitics -placement

  # Grow each buffer whose loads see too slow an edge
  for {set step 1} {$step < [llength $sizes]} {incr step} {
    set from [lindex $sizes [expr {$step - 1}]]
    set grow {}
    foreach inst $buffers {
      if {[[$inst getMaster] getName] ne $from} continue
      set net [[$inst findITerm X] getNet]
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $target_ns} {
        lappend grow $inst
      }
    }
    set master [$db findMaster [lindex $sizes $step]]
    foreach inst $grow {
      $inst swapMaster $master
    }
    puts "Clock sizing: [llength $grow] buffers from $from to [lindex $sizes $step]"
    estimate_parasitics -placement
  }

  # Report the sizes
  array set count {}
  foreach inst $buffers {
    incr count([[$inst getMaster] getName])
  }
  foreach size $sizes {
    if {[info exists count($size)]} {
      puts "Clock sizing: $count($size) x $size"
    }
  }
}
