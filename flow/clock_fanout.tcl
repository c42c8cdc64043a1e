# Karri-CMP clock buffer fanout

# Split every clock buffer that drives more than the kit's fanout limit into
# two copies of itself side by side, each with half the loads, so that the
# branch keeps its delay. Return the nets whose pins changed.
proc split_clock_buffers {limit} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} continue

    # Give the copy the loads nearest to each other: the second half by x
    set loads [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $loads]
    set name [$inst getName]_split
    set copy [odb::dbInst_create $block $master $name]
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    [$copy findITerm VDD] connect [$block findNet VDD]
    [$copy findITerm VSS] connect [$block findNet VSS]
    foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts "Clock fanout: [$inst getName] split, [llength $loads] loads in two halves"
    lappend touched $net $copy_net [[$inst findITerm A] getNet]
  }
  return $touched
}

# Give each far group of a clock buffer's sink loads a copy of the buffer
# placed among them. The tree builder drives scattered sinks, such as the
# ungated flops beside each bank and the merger's clock gates, from a branch
# buffer over nets that cross half the block, and the edges at their far end
# exceed the clock slew limit. A copy stays on the same level, so the branch
# keeps its delay.
proc split_long_clock_nets {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set copies 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue

    # A copy or a move lengthens the buffer's input net, which only another
    # buffer may drive: a clock gate's weak output is kept short
    set input_driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$input_driver eq "NULL" || ![string match sg13g2_buf_* [[[$input_driver getInst] getMaster] getName]]} continue

    # Collect the sinks with their centres, and count the tree's own buffers
    # among the loads, which stay where the builder put them
    lassign [$inst getLocation] driver_x driver_y
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set load_master [[[$iterm getInst] getMaster] getName]
      if {$load_master eq "sg13g2_antennanp"} continue
      if {[string match sg13g2_buf_* $load_master]} {
        incr buffers
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Group the sinks: each group starts from the sink farthest from the
    # driver and takes every sink within reach of that one
    set groups {}
    while {[llength $sinks] > 0} {
      set seed ""
      set far -1
      foreach sink $sinks {
        set distance [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]
        if {$distance > $far} {
          set seed $sink
          set far $distance
        }
      }
      set group {}
      set rest {}
      foreach sink $sinks {
        if {abs([lindex $sink 1] - [lindex $seed 1]) + abs([lindex $sink 2] - [lindex $seed 2]) <= $reach} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {round($x / [llength $group])}]
      set y [expr {round($y / [llength $group])}]
      lappend groups [list $group $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      set sinks $rest
    }

    # Keep the nearest group on the buffer unless the tree's buffers are
    # left on it, and give every other group beyond reach its own copy. A
    # buffer that drives sinks alone moves to its nearest group when that
    # group is beyond reach too.
    set groups [lsort -integer -index 3 $groups]
    if {$buffers == 0} {
      lassign [lindex $groups 0] group x y distance
      if {$distance > $reach} {
        $inst setLocation $x $y
        incr moved
      }
      set groups [lrange $groups 1 end]
    }
    set index 0
    foreach entry $groups {
      lassign $entry group x y distance
      if {$distance <= $reach} continue
      set name [$inst getName]_reach_$index
      incr index
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm X] connect $copy_net
      [$copy findITerm VDD] connect [$block findNet VDD]
      [$copy findITerm VSS] connect [$block findNet VSS]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
  }
  puts "Clock reach: $copies buffer copies and $moved buffers moved for sinks more than $reach_um um from their buffer"
}

# Put a buffer beside each clock gate whose loads lie farther than reach
# from it, or that drives more than the given number of loads. The kit's
# only clock gate cell, sg13g2_slgcp_1, is weak: a lane's unit gate drove a
# 550 um net with a 1.3 ns edge, and eight buffer inputs alone (37 fF) give
# it a 0.25 ns edge at the slow corner, over the 0.23 ns clock limit. The
# SRAM clock buffers beside the gate stay on it, so that their lead is kept.
proc buffer_gate_outputs {reach_um {most_loads 8}} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$gate getLocation] gate_x gate_y
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      if {[string match sram_clock_* [[$iterm getInst] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
        set far 1
      }
      lappend loads $iterm
    }
    if {!$far && [llength $loads] <= $most_loads} continue
    set name "[$gate getName]_driver"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm X] connect $buffer_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    incr added
  }
  puts "Clock gates: $added gates with loads more than $reach_um um away or more than $most_loads loads get a buffer beside them"
}
