# Karri-CMP scan chain stitching

set block [ord::get_db_block]

# Trace a clock pin back through clock gates and buffers to its clock port,
# counting the clock gates on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gates 0
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      if {[[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr gates
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return [list "" $gates]
}

# Tell whether a net reaches a port, straight or through one port buffer
proc net_on_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [llength [[$other getNet] getBTerms]] > 0} {
        return 1
      }
    }
  }
  return 0
}

# Tell whether a flop meets a port on its data input or output
proc on_port {inst} {
  return [expr {[net_on_port [[$inst findITerm D] getNet]] || [net_on_port [[$inst findITerm Q] getNet]]}]
}

# Sort the scan flops by clock domain, with each flop's clock-gate depth
set core_flops {}
set ring_flops {}
set port_depths {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_source [$inst findITerm CLK]] port gates
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1] $gates [[[$inst findITerm CLK] getNet] getName]]
  switch -- $port {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "scan flop [$inst getName] is clocked from '$port', not clk or ring_clk" }
  }
  if {[on_port $inst]} {
    lappend port_depths $gates
  }
}

# Take the gate depth of most functional port registers for the chain ends.
# Port skew is judged against the mean clock arrival at the port registers,
# and a chain end behind more gates than they are arrives late.
set histogram [dict create]
foreach gates $port_depths {
  dict incr histogram $gates
}
set ::port_depth 0
set most 0
dict for {gates count} $histogram {
  if {$count > $most} {
    set ::port_depth $gates
    set most $count
  }
}
puts "Scan chains: chain ends behind $::port_depth clock gates, as $most of [llength $port_depths] port registers"

# Order one band of flops by clock net, so that most hops join two flops on
# the same branch of the tree and need no hold delay. Each net's flops run
# east along the band's lower half or back west along its upper half, by
# where their centre lies.
proc band_order {flops} {
  set groups [dict create]
  set ys {}
  foreach entry $flops {
    dict lappend groups [lindex $entry 4] $entry
    lappend ys [lindex $entry 2]
  }
  set middle [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set lower {}
  set upper {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    if {$sum_y / [llength $members] < $middle} {
      lappend lower [list $centre_x [lsort -integer -index 1 $members]]
    } else {
      lappend upper [list $centre_x [lsort -integer -decreasing -index 1 $members]]
    }
  }
  set order {}
  foreach group [lsort -integer -index 0 $lower] {
    lappend order {*}[lindex $group 1]
  }
  foreach group [lsort -integer -decreasing -index 0 $upper] {
    lappend order {*}[lindex $group 1]
  }
  return $order
}

# Cut the core domain into fifteen bands of equal count from south to north.
# The scan pins run up the west edge from chain 15 to chain 0, so chain 14
# takes the southern band and chain 0 the northern one.
set bands {}
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
for {set band 0} {$band < 15} {incr band} {
  set first [expr {$band * $count / 15}]
  set last [expr {($band + 1) * $count / 15 - 1}]
  lappend bands [band_order [lrange $core_flops $first $last]]
}
set chains [lreverse $bands]
lappend chains [lsort -integer -index 2 $ring_flops]

# Find the flop of a chain that should end it at a pin: nearest to the
# port registers' gate depth first, then nearest to the pin. A synchronizer's
# first stage and a port driver never end a chain.
proc chain_end {entries pin_name skip} {
  set bterm [[ord::get_db_block] findBTerm $pin_name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_score {}
  set index 0
  foreach entry $entries {
    lassign $entry flop x y gates
    if {$index != $skip && ![string match *meta_q* [$flop getName]] && ![on_port $flop]} {
      set score [list [expr {abs($gates - $::port_depth)}] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$best < 0 || [lindex $score 0] < [lindex $best_score 0] ||
          ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
        set best $index
        set best_score $score
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no flop may end the chain at $pin_name"
  }
  return $best
}

# Connect the chains from scan_in to scan_out, with scan_en on every flop
set scan_en [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 16} {incr chain} {
  set entries [lindex $chains $chain]

  # Start the chain at the flop nearest to its scan_in pin and end it at the
  # one nearest to its scan_out pin, both at the port registers' gate depth
  set head [chain_end $entries "scan_in\[$chain\]" -1]
  set tail [chain_end $entries "scan_out\[$chain\]" $head]
  set middle {}
  set index 0
  foreach entry $entries {
    if {$index != $head && $index != $tail} {
      lappend middle [lindex $entry 0]
    }
    incr index
  }
  set flops [concat [list [lindex $entries $head 0]] $middle [list [lindex $entries $tail 0]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SCE] connect $scan_en
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
      $output connect $previous
    }
  }

  # Replace the RTL's tie-off on scan_out by the chain's last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "Scan chain %2d: %3d flops from %s (%d gates) to %s (%d gates)" $chain [llength $flops] \
    [[lindex $flops 0] getName] [lindex $entries $head 3] [[lindex $flops end] getName] [lindex $entries $tail 3]]
}

# Give every scan port a sg13g2_buf_8 of its own, which drives a chain end up to
# 800 um away within the transition limit, beside the port for an input and
# beside the chain's last flop for an output
source $::env(PROJECT_DIR)/flow/scan_ports.tcl
estimate_parasitics -placement
buffer_scan_ports sg13g2_buf_8
