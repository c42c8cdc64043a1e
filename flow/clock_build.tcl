# Karri-CMP core clock tree

source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# Hooks are sourced inside a procedure: the procedures below share these globals
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::clock_fanout 8
set ::clock_leaf_span_um 150.0
set ::clock_root_span_um 500.0
set ::clock_span_growth 2.5
set ::clock_register_roots 4
set ::clock_trunk_segment_um 400.0
set ::clock_buffer_index 0

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Split loads into groups of at most the fanout limit whose extent stays
# within the span, halving along the longer side each time. The first half
# takes whole groups' worth of loads, so that few groups are left part full.
proc cluster_loads {iterms span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $iterms]
  if {$count <= $::clock_fanout && max($width, $height) <= $span} {
    return [list $iterms]
  }
  if {$count == 1} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [iterm_point $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set groups [expr {int(ceil(double($count) / $::clock_fanout))}]
  set first [expr {$groups > 1 ? int(ceil($groups / 2.0)) * $::clock_fanout : $count / 2}]
  if {$first >= $count} {
    set first [expr {$count / 2}]
  }
  return [concat [cluster_loads [lrange $sorted 0 [expr {$first - 1}]] $span] \
            [cluster_loads [lrange $sorted $first end] $span]]
}

# Place a clock buffer at a point (dbu) with its input on a net
proc add_clock_buffer {prefix input_net point} {
  set name ${prefix}_[incr ::clock_buffer_index]
  set inst [odb::dbInst_create $::block $::clock_buffer_master $name]
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(round([lindex $point 0] - [$box getDX] / 2.0), [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max(round([lindex $point 1] - [$box getDY] / 2.0), [$core yMin]), [$core yMax] - [$box getDY])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  return $inst
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Group loads level by level: each group of more than one load gets a
# buffer at its centre, and the next level groups the buffers with a wider
# span, until at most the limit are left
proc group_levels {net loads limit span prefix {buffer_single 0}} {
  set added 0
  while {[llength $loads] > $limit || $buffer_single} {
    set next {}
    foreach group [cluster_loads $loads [expr {$span * $::dbu}]] {
      if {[llength $group] == 1 && !$buffer_single} {
        lappend next [lindex $group 0]
        continue
      }
      set buffer [add_clock_buffer $prefix $net [centre $group]]
      set output_net [[$buffer findITerm X] getNet]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output_net
      }
      lappend next [$buffer findITerm A]
      incr added
    }
    set loads $next
    set span [expr {$span * $::clock_span_growth}]
    set buffer_single 0
  }
  return [list $loads $added $span]
}

# Buffer one clock net. Where the net also drives gates, its registers get a
# subtree of their own, with at most a few roots, so that the registers can
# be delayed as a whole later. Once registers are grouped, every one of them
# sits behind a leaf buffer, so that none arrives a level early. The roots
# and the gates are then grouped together until the driver sees at most the
# limit. Return the number of buffers added.
proc build_clock_net {net limit span} {
  set registers {}
  set gates {}
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  set added 0
  if {[llength $gates] && [llength $registers]} {
    lassign [group_levels $net $registers $::clock_register_roots $span clkbuf_r 1] registers added span
  } elseif {[llength $registers] > $limit} {
    lassign [group_levels $net $registers $limit $span clkbuf_r 1] registers added span
  }
  lassign [group_levels $net [concat $registers $gates] $limit $span clkbuf_m] loads more span
  return [expr {$added + $more}]
}

# Build each gate's subtree, deepest gates first, and place the gate at the
# centre of what it now drives
set gate_order {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [clock_port_of [[$inst findITerm CLK] getNet]] eq "clk"} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} break
      incr depth
      set net [[[$driver getInst] findITerm CLK] getNet]
    }
    lappend gate_order [list $depth $inst]
  }
}
set total 0
foreach entry [lsort -integer -decreasing -index 0 $gate_order] {
  set gate [lindex $entry 1]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  # Leave room on a lane's unit gate for its line buffers' clock branch
  set limit $::clock_fanout
  foreach pin_entry $::karri_sram_clock_pins {
    if {[lindex $pin_entry 1] eq [$net getName]} {
      set limit [expr {$::clock_fanout - 1}]
    }
  }
  incr total [build_clock_net $net $limit $::clock_leaf_span_um]
  set loads [net_loads $net]
  if {[llength $loads] == 0} continue
  set box [$gate getBBox]
  lassign [centre $loads] x y
  $gate setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
  $gate setPlacementStatus PLACED
}
puts "Clock build: $total buffers under [llength $gate_order] clock gates of clk"

# Build the core clock's own net, whose unit gates lie across the whole
# block, with a wider span. Then run a trunk from the clk pin to the
# centre of its top loads, one buffer at least every trunk segment.
set port [$::block findBTerm clk]
set root_net [$port getNet]
puts "Clock build: [build_clock_net $root_net $::clock_fanout $::clock_root_span_um] buffers on the clk net"
set top_loads [net_loads $root_net]
set trunk_end [centre $top_loads]
set port_box [$port getBBox]
set core [$::block getCoreArea]
set start [list [$port_box xCenter] [expr {[$core yMax] - 4 * $::dbu}]]
set length [expr {(abs([lindex $trunk_end 0] - [lindex $start 0]) + abs([lindex $trunk_end 1] - [lindex $start 1])) / double($::dbu)}]
set segments [expr {max(1, int(ceil($length / $::clock_trunk_segment_um)))}]
set ::clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set net $root_net
for {set step 0} {$step <= $segments} {incr step} {
  set fraction [expr {double($step) / $segments}]
  set point [list [expr {[lindex $start 0] + $fraction * ([lindex $trunk_end 0] - [lindex $start 0])}] \
               [expr {[lindex $start 1] + $fraction * ([lindex $trunk_end 1] - [lindex $start 1])}]]
  set buffer [add_clock_buffer clkbuf_trunk $net $point]
  set net [[$buffer findITerm X] getNet]
}
foreach iterm $top_loads {
  $iterm disconnect
  $iterm connect $net
}
puts [format "Clock build: trunk of %d buffers over %.0f um to %d top loads" [expr {$segments + 1}] $length [llength $top_loads]]
