# Karri-CMP scan ports and clock slew after routing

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
    # An input gets its buffer beside the port, an output beside its driver,
    # so that the long wire is always driven by the new buffer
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
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set box [$driver getBBox]
      $buffer setLocation [$box xMax] [$box yMin]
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
