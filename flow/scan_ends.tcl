# Karri-CMP scan chain ends after the clock tree

# Tell whether a buffer or delay cell passes its input straight through
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

# Tell whether a flop's data input comes from a functional port, or its
# output reaches one, straight or through port, repair and hold buffers
proc on_functional_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[functional_bterm $net]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  set nets [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[functional_bterm $net]} {
        return 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          lappend next [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc functional_bterm {net} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# Read every register's clock arrival at the slow corner once: the chain
# edits below change no clock net
proc read_clock_arrivals {} {
  set ::clock_arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    dict set ::clock_arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [get_property $pin arrival_max_rise]
  }
}

proc flop_clock_arrival {inst} {
  return [dict get $::clock_arrivals [$inst getName]]
}

# Find the clock port that a flop's clock pin comes from
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Find the instance that drives a net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Find the flop that drives a net through any buffers and delay cells
proc flop_driver {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [is_repeater $driver]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

# List a chain's flops from its scan_out buffer back to its first flop
proc chain_flops {buffer} {
  set flops {}
  set driver [flop_driver [[$buffer findITerm A] getNet]]
  while {$driver ne "NULL" && [is_scan_flop $driver]} {
    set flops [linsert $flops 0 $driver]
    set driver [flop_driver [[$driver findITerm SCD] getNet]]
  }
  return $flops
}

# Find the chain flop whose own clock arrives nearest to the mean, within a
# distance of the pin; a synchronizer's first stage and a functional port
# register are never chosen
proc nearest_to_mean {flops mean x y reach} {
  set best "NULL"
  set best_offset 0
  foreach flop $flops {
    if {[string match *meta_q* [$flop getName]]} continue
    if {[on_functional_port $flop]} continue
    lassign [$flop getLocation] flop_x flop_y
    if {abs($flop_x - $x) + abs($flop_y - $y) > $reach} continue
    set offset [expr {abs([flop_clock_arrival $flop] - $mean)}]
    if {$best eq "NULL" || $offset < $best_offset} {
      set best $flop
      set best_offset $offset
    }
  }
  return $best
}

# Tell whether a net feeds the next flop's scan input, straight or through
# repair and hold buffers
proc feeds_scan_input {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
      }
      if {[is_repeater [$iterm getInst]] && [llength [$net getITerms]] == 2} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Take a flop out of its place in the chain, joining its neighbours. The
# link to the next flop keeps any buffers on it.
proc unlink_flop {flop} {
  set before [[$flop findITerm SCD] getNet]
  set output [[$flop findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set scan_link [expr {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]}]
    if {!$scan_link && [is_repeater $inst]} {
      set scan_link [feeds_scan_input [[$inst findITerm X] getNet]]
    }
    if {$scan_link} {
      $iterm disconnect
      $iterm connect $before
    }
  }
}

# Move the first and last flop of each chain to the flop whose clock arrives
# nearest to the mean arrival of its clock's registers. Sign-off holds every
# port register within 0.5 ns of that mean, and the scan ends count among them.
proc place_scan_ends {tolerance_ns reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  read_clock_arrivals

  # Mean clock arrival of each clock's registers, which sign-off times the
  # port budgets from
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    dict lappend sums [clock_port $inst] [flop_clock_arrival $inst]
  }
  set means [dict create]
  dict for {name arrivals} $sums {
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "Scan ends: %s registers %d, mean clock arrival %.3f ns" $name [llength $arrivals] [dict get $means $name]]
  }

  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    set chain [regsub {scan_out\[(\d+)\]} [$bterm getName] {\1}]
    set buffer [net_driver [$bterm getNet]]
    set flops [chain_flops $buffer]
    set mean [dict get $means [clock_port [lindex $flops 0]]]

    # End: the flop nearest to the mean within reach of the scan_out pin
    set tail [lindex $flops end]
    set tail_before [flop_clock_arrival $tail]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($tail_before - $mean) > $tolerance_ns} {
      set choice [nearest_to_mean [lrange $flops 1 end-1] $mean $pin_x $pin_y $reach]
      if {$choice ne "NULL" && abs([flop_clock_arrival $choice] - $mean) < abs($tail_before - $mean)} {
        unlink_flop $choice
        set scd [$choice findITerm SCD]
        $scd disconnect
        $scd connect [[$tail findITerm Q] getNet]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$choice findITerm Q] getNet]
        $buffer setLocation {*}[$choice getLocation]
        set tail $choice
      }
    }

    # Start: the flop nearest to the mean within reach of the scan_in pin
    set flops [chain_flops $buffer]
    set head [lindex $flops 0]
    set head_before [flop_clock_arrival $head]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set box [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($head_before - $mean) > $tolerance_ns} {
      set choice [nearest_to_mean [lrange $flops 1 end-1] $mean $pin_x $pin_y $reach]
      if {$choice ne "NULL" && abs([flop_clock_arrival $choice] - $mean) < abs($head_before - $mean)} {
        unlink_flop $choice
        set first [[$head findITerm SCD] getNet]
        set scd [$choice findITerm SCD]
        $scd disconnect
        $scd connect $first
        set head_scd [$head findITerm SCD]
        $head_scd disconnect
        $head_scd connect [[$choice findITerm Q] getNet]
        set head $choice
      }
    }
    puts [format "Scan ends: chain %2s %3d flops, start %+.3f ns from the mean (was %+.3f), end %+.3f ns (was %+.3f)" \
      $chain [llength [chain_flops $buffer]] [expr {[flop_clock_arrival $head] - $mean}] [expr {$head_before - $mean}] \
      [expr {[flop_clock_arrival $tail] - $mean}] [expr {$tail_before - $mean}]]
  }
}
