# Karri-CMP scan ends and clock slew after routing

# Give every chain a tail flop whose clock arrives near the registers' median.
# The chains were stitched by placement before the tree existed, and a tail
# deep in a gated branch puts its scan_out port outside the port skew limit.
# The late tail segment is moved to just before the last flop inside the
# window, so the chain keeps its flops and only their order changes.
proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  return [get_property $pin arrival_max_rise]
}

proc clock_domain {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  return [get_full_name [lindex [get_property $pin clocks] 0]]
}

# Return the scan flop that drives a net, through any buffers
proc scan_driver {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm SCD] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

proc move_scan_tails {window} {
  set block [ord::get_db_block]

  # Median clock arrival of the scan flops in each clock domain
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      dict lappend arrivals [clock_domain $inst] [clock_arrival $inst]
    }
  }
  set medians [dict create]
  dict for {clock values} $arrivals {
    set values [lsort -real $values]
    dict set medians $clock [lindex $values [expr {[llength $values] / 2}]]
    puts [format "Scan ends: median clock arrival of %s %.3f ns, window %.2f ns" $clock [dict get $medians $clock] $window]
  }

  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue

    # Walk back from the tail to the last flop inside the window
    set tail [scan_driver [$bterm getNet]]
    set median [dict get $medians [clock_domain $tail]]
    set flop $tail
    set late {}
    while {$flop ne "NULL" && abs([clock_arrival $flop] - $median) > $window} {
      lappend late $flop
      set flop [scan_driver [[$flop findITerm SCD] getNet]]
    }
    if {[llength $late] == 0} continue
    if {$flop eq "NULL"} {
      puts "Scan ends: [$bterm getName] has no flop inside the window, left as it is"
      continue
    }

    # Move the late segment in front of that flop, which becomes the tail
    set first_late [lindex $late end]
    set feed [[$flop findITerm SCD] getNet]
    [$first_late findITerm SCD] disconnect
    [$first_late findITerm SCD] connect $feed
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect [[$tail findITerm Q] getNet]
    $bterm disconnect
    $bterm connect [[$flop findITerm Q] getNet]
    puts [format "Scan ends: %s now ends on %s (%.3f ns), %d late flops moved in front of it" \
      [$bterm getName] [$flop getName] [clock_arrival $flop] [llength $late]]
  }
}

# Put a buffer between each scan port and the logic it meets, so that every
# switching port has a buffer of its own
proc buffer_scan_ports {cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} continue
    set net [$bterm getNet]
    set others 0
    set buffered 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} continue
      incr others
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set buffered 1
      }
    }
    if {$buffered && $others == 1} continue
    regsub -all {[\[\]]} $name _ stem
    if {[string match {scan_in*} $name]} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name port_${stem}_buffer -net_name port_${stem}_net
    } else {
      # An output port: the new net carries the port, the old net keeps the logic
      set port_net [odb::dbNet_create $block port_${stem}_net]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_${stem}_buffer]
      set box [$bterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      $bterm disconnect
      $bterm connect $port_net
    }
    incr count
  }
  puts "Scan ports: $count buffers added"
}

# Grow the clock buffers whose loads still see more than the target slew on
# the routed parasitics, one size at a time
proc grow_clock_buffers {target_ns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set next [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  for {set round 0} {$round < 2} {incr round} {
    set grow {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $next $master]} continue
      set output [$inst findITerm X]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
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
    foreach inst $grow {
      $inst swapMaster [$db findMaster [dict get $next [[$inst getMaster] getName]]]
    }
    puts "Clock sizing: [llength $grow] buffers grown one size"
  }
}
