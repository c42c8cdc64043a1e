# Karri-CMP clock path slew repair
#
# constraints/common.sdc limits the slew on clock paths to 0.23 ns (sign-off's
# 150 ps clock-pin bar at typical, scaled to the slow corner). The timer does
# not apply that limit to any pin, so neither repair_design nor a report of
# the flow sees it, and the tree's own sizing (flow/clock_sizing.tcl) stops at
# sg13g2_buf_16. On the v13 layout, 50 pins of the tree were over the limit
# at the slow corner, up to 0.46 ns: inputs at the far end of the upper
# levels' long nets, whose wire resistance the largest buffer cannot drive
# through, the clock gates' weak outputs, and delay chains' last stages.
#
# Each round times the tree at the placement estimate, collects the clock
# pins over the target, and mends each net that has one, by its cause:
#   - a buffer below the largest size grows one size;
#   - loads farther than the reach from their driver get a repeater halfway
#     to each group of them (a long net, which a stronger driver cannot mend);
#   - the largest buffer with near loads is split in two side by side, each
#     with half the loads, so that the branch keeps its delay;
#   - a clock gate or a port with near loads drives them through a buffer
#     beside it.
# The new buffers are named clkbuf_slew_N, so that flow/clock_sizing.tcl
# sizes them with the rest of the tree.

set ::clock_slew_index 0

# Time the tree again. After buffers are added by odb, the timer keeps the
# old delays of some pins until every delay is marked invalid: without this,
# a load pin kept the slew of the long net that it had left (0.643 ns where
# 0.037 was right). sta::network_changed would mend that too, but it drops
# the clocks and every constraint.
proc clock_slew_retime {{wires placement}} {
  sta::delays_invalid
  if {$wires eq "routed"} {
    # New cells made by odb leave the estimator with nets marked invalid,
    # which the global route estimate does not clear, and the next
    # repair_design then stops with EST-0104; a placement estimate clears them
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  sta::find_delays
}

# The clock nets, traced from the clock ports through buffers and clock
# gates
proc clock_slew_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  set seen [dict create]
  set result {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend result $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output "NULL"
      if {[string match sg13g2_buf_* $master]} {
        set output [$inst findITerm X]
      } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $result
}

# Clock pins over a slew at the loaded corners, grouped by their net:
# a dict of net name to a list of {iterm slew}
proc clock_slew_violations {target_ns} {
  set nets [dict create]
  foreach net [clock_slew_nets] {
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $target_ns} {
        dict lappend nets [$net getName] [list $iterm $slew]
      }
    }
  }
  return $nets
}

proc clock_slew_report {target_ns label} {
  set worst 0.0
  set count 0
  set pins 0
  set worst_pin ""
  foreach net [clock_slew_nets] {
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} continue
      incr pins
      set slew [get_property $pin slew_max]
      if {$slew > $target_ns} {
        incr count
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  puts [format "Clock slew %s: %d of %d clock pins over %.3f ns, worst %.4f ns at %s" $label $count $pins $target_ns $worst $worst_pin]
  return $count
}

# Where a pin lies: a cell's centre, or a macro pin's own shape on the
# macro's edge
proc clock_slew_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A new clock buffer at a point (dbu), whose input is on a net, that takes
# the given loads onto its own net
proc clock_slew_buffer {input_net point loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  # A later stage's session counts again from the start: skip names in use
  set name "clkbuf_slew_[incr ::clock_slew_index]"
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name "clkbuf_slew_[incr ::clock_slew_index]"
  }
  set inst [odb::dbInst_create $block $master $name]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(round([lindex $point 0] - [$box getDX] / 2.0), [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max(round([lindex $point 1] - [$box getDY] / 2.0), [$core yMin]), [$core yMax] - [$box getDY])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  return $inst
}

# Group points within a span of each other, each group from its farthest
# remaining member from the origin
proc clock_slew_groups {entries origin span} {
  lassign $origin ox oy
  set groups {}
  while {[llength $entries]} {
    set seed ""
    set far -1
    foreach entry $entries {
      lassign [lindex $entry 1] x y
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$distance > $far} {
        set seed $entry
        set far $distance
      }
    }
    lassign [lindex $seed 1] sx sy
    set group {}
    set rest {}
    foreach entry $entries {
      lassign [lindex $entry 1] x y
      if {abs($x - $sx) + abs($y - $sy) <= $span} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set entries $rest
  }
  return $groups
}

proc clock_slew_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Macro outlines with their placement halo, in dbu
proc clock_slew_macro_boxes {} {
  set block [ord::get_db_block]
  set halo [expr {10 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc clock_slew_in_macro {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The point of a polyline (a list of points) at a share of its length, moved
# along the line to the nearest point outside the macros if it falls in one
proc clock_slew_along {points share boxes} {
  set lengths {0.0}
  set total 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $total
  }
  set at_length {apply {{points lengths at} {
    for {set i 1} {$i < [llength $points]} {incr i} {
      if {$at <= [lindex $lengths $i] || $i == [llength $points] - 1} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set span [expr {[lindex $lengths $i] - [lindex $lengths [expr {$i - 1}]]}]
        set t [expr {$span > 0 ? min(1.0, max(0.0, ($at - [lindex $lengths [expr {$i - 1}]]) / $span)) : 0.0}]
        return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
      }
    }
    return [lindex $points 0]
  }}}
  set middle [expr {$share * $total}]
  set step [expr {max(1.0, $total / 200.0)}]
  for {set offset 0.0} {$offset <= $total} {set offset [expr {$offset + $step}]} {
    foreach at [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
      if {$at < 0 || $at > $total} continue
      set point [{*}$at_length $points $lengths $at]
      if {![clock_slew_in_macro $point $boxes]} {
        return [list $point $total]
      }
    }
  }
  return [list [{*}$at_length $points $lengths $middle] $total]
}

# Whether a straight line between two points (dbu) crosses a macro or its
# halo, sampled every 5 um
proc clock_slew_crosses {from to boxes} {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / 5000.0))}]
  for {set i 1} {$i < $steps} {incr i} {
    set t [expr {double($i) / $steps}]
    if {[clock_slew_in_macro [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]] $boxes]} {
      return 1
    }
  }
  return 0
}

# The global route of a net from its driver to one load, as the centres of
# the guide boxes along the shortest chain of touching boxes, in dbu
proc clock_slew_route {net from to} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -unique $boxes]
  if {[llength $boxes] == 0} {
    return [list $from $to]
  }
  # The boxes nearest to each end
  set ends {}
  foreach point [list $from $to] {
    lassign $point px py
    set best -1
    set best_distance ""
    set index 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set distance [expr {max(0, $x0 - $px, $px - $x1) + max(0, $y0 - $py, $py - $y1)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend ends $best
  }
  lassign $ends source target
  # Dijkstra over touching boxes, weighted by the distance between centres
  set count [llength $boxes]
  set centres {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set distance [lrepeat $count ""]
  set previous [lrepeat $count -1]
  set done [lrepeat $count 0]
  lset distance $source 0.0
  while 1 {
    set current -1
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i] || [lindex $distance $i] eq ""} continue
      if {$current < 0 || [lindex $distance $i] < [lindex $distance $current]} {
        set current $i
      }
    }
    if {$current < 0 || $current == $target} break
    lset done $current 1
    lassign [lindex $boxes $current] a0 b0 a1 b1
    lassign [lindex $centres $current] cx cy
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} continue
      lassign [lindex $boxes $i] x0 y0 x1 y1
      if {$x0 > $a1 || $x1 < $a0 || $y0 > $b1 || $y1 < $b0} continue
      lassign [lindex $centres $i] ix iy
      set d [expr {[lindex $distance $current] + abs($ix - $cx) + abs($iy - $cy)}]
      if {[lindex $distance $i] eq "" || $d < [lindex $distance $i]} {
        lset distance $i $d
        lset previous $i $current
      }
    }
  }
  if {[lindex $distance $target] eq ""} {
    return [list $from $to]
  }
  set chain {}
  for {set i $target} {$i >= 0} {set i [lindex $previous $i]} {
    set chain [linsert $chain 0 [lindex $centres $i]]
  }
  return [concat [list $from] $chain [list $to]]
}

# Mend the clock nets with pins over the target, in rounds, until none is
# left or the rounds run out. Return the number of pins still over. With
# 'placement', wires are the placement estimate, distances are straight, a
# repeater goes halfway along the straight line, and loads across a macro
# are left for the repair on the global routes. With 'routed', wires
# are the global routes, which go round the macros, and a repeater goes
# halfway along the load's route; each round routes the changed nets again.
# A repeater is moved along its line out of the macros and their halo, so
# that legalization keeps it near its point. The new cells are legalized
# after each round.
proc repair_clock_slew {target_ns reach_um rounds {wires placement}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set macros [clock_slew_macro_boxes]
  set left -1
  # Cells grown, added or split in this call, for the caller
  set ::clock_slew_changes 0
  # Loads whose repeater legalization put back beside their driver: left
  # alone for the rest of this call
  set stuck [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    clock_slew_retime $wires
    set violations [clock_slew_violations $target_ns]
    if {[dict size $violations] == 0} {
      puts "Clock slew: round $round, no clock pin over $target_ns ns"
      return 0
    }
    # The router follows the changes of the round from here, and routes the
    # changed nets again at its end
    if {$wires eq "routed"} {
      global_route -start_incremental
    }
    set grown 0
    set repeaters 0
    set splits 0
    set stages 0
    set skipped 0
    set added {}
    dict for {net_name entries} $violations {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      set driver_inst ""
      set master ""
      if {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        set origin [clock_slew_point $driver]
      } else {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 0} continue
        set box [[lindex $bterms 0] getBBox]
        set origin [list [$box xCenter] [$box yCenter]]
      }

      # A buffer below the largest size grows
      set size [lsearch -exact $sizes $master]
      if {$size >= 0 && $size < [llength $sizes] - 1} {
        $driver_inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        incr grown
        continue
      }

      # Loads over the target, without the driver's own output pin, that lie
      # beyond the reach along their wire, with the repeater's point halfway
      set far {}
      set net_skipped 0
      foreach entry $entries {
        set iterm [lindex $entry 0]
        if {[$iterm isOutputSignal]} continue
        if {[dict exists $stuck [$iterm getId]]} {
          incr skipped
          incr net_skipped
          continue
        }
        set point [clock_slew_point $iterm]
        if {$wires eq "routed"} {
          set line [clock_slew_route $net $origin $point]
        } else {
          set line [list $origin $point]
        }
        lassign [clock_slew_along $line 0.5 $macros] middle length
        if {$length <= $reach} continue
        # The placement estimate draws a wire straight over a macro, which the
        # router takes round it: such a load is left to the repair on the
        # global routes, which follows the route. So is one whose route
        # leaves no room for a repeater away from both ends.
        if {$wires ne "routed" && [clock_slew_crosses $origin $point $macros]} {
          incr skipped
          incr net_skipped
          continue
        }
        lassign $middle mx my
        lassign $origin ox oy
        lassign $point lx ly
        if {abs($mx - $ox) + abs($my - $oy) < $reach / 4 || abs($mx - $lx) + abs($my - $ly) < $reach / 4} {
          incr skipped
          incr net_skipped
          continue
        }
        lappend far [list $iterm $middle]
      }

      # Far loads: one repeater for each group of them whose halfway points
      # lie together
      if {[llength $far]} {
        foreach group [clock_slew_groups $far $origin [expr {$reach / 2}]] {
          set sum_x 0.0
          set sum_y 0.0
          set loads {}
          foreach entry $group {
            lappend loads [lindex $entry 0]
            set sum_x [expr {$sum_x + [lindex $entry 1 0]}]
            set sum_y [expr {$sum_y + [lindex $entry 1 1]}]
          }
          set point [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
          if {[clock_slew_in_macro $point $macros]} {
            set point [lindex $group 0 1]
          }
          lappend added [list [clock_slew_buffer $net $point $loads] $origin]
          incr repeaters
        }
        continue
      }
      if {$net_skipped} continue

      # Near loads behind the largest buffer: split it, if its own driver is
      # a buffer or has room for one more load
      set loads [clock_slew_loads $net]
      if {$master eq "sg13g2_buf_16" && [llength $loads] >= 2} {
        set input_net [[$driver_inst findITerm A] getNet]
        set parent [$input_net getFirstOutput]
        set parent_is_buffer [expr {$parent ne "NULL" && [string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]}]
        if {$parent_is_buffer || [llength [clock_slew_loads $input_net]] < 8} {
          set xs {}
          set ys {}
          foreach iterm $loads {
            lassign [clock_slew_point $iterm] x y
            lappend xs $x
            lappend ys $y
          }
          set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
          set keyed {}
          foreach iterm $loads {
            lappend keyed [list [lindex [clock_slew_point $iterm] $axis] $iterm]
          }
          set sorted {}
          foreach entry [lsort -real -index 0 $keyed] {
            lappend sorted [lindex $entry 1]
          }
          set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
          set copy [clock_slew_buffer $input_net $origin $half]
          $copy swapMaster [$driver_inst getMaster]
          incr splits
          continue
        }
      }

      # A clock gate, a port, or a full net: a buffer beside the driver
      # takes every load
      clock_slew_buffer $net $origin $loads
      incr stages
    }
    puts "Clock slew: round $round ($wires), [dict size $violations] nets: $grown buffers grown, $repeaters repeaters, $splits splits, $stages stages, $skipped loads left"
    if {$grown + $repeaters + $splits + $stages == 0} {
      if {$wires eq "routed"} {
        global_route -end_incremental
      }
      break
    }
    incr ::clock_slew_changes [expr {$grown + $repeaters + $splits + $stages}]
    split_clock_buffers 8
    if {$repeaters + $splits + $stages > 0} {
      detailed_placement
    }
    # A repeater that legalization put back within a quarter of the reach of
    # its driver shortens nothing: take it out, and leave its loads
    set undone 0
    foreach entry $added {
      lassign $entry inst origin
      lassign [clock_slew_point [$inst findITerm A]] x y
      if {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]) >= $reach / 4} continue
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm X] getNet]
      foreach iterm [clock_slew_loads $output_net] {
        dict set stuck [$iterm getId] 1
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr undone
    }
    if {$undone} {
      puts "Clock slew: round $round ($wires), $undone repeaters taken out again, legalized beside their drivers"
    }
    if {$wires eq "routed"} {
      global_route -end_incremental
    }
  }
  clock_slew_retime $wires
  return [clock_slew_report $target_ns "after [expr {min($round, $rounds)}] rounds ($wires)"]
}
