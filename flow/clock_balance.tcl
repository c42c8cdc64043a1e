# Karri-CMP clock delay for early registers

# Follow a clock net up through its buffers and gates to the clock port
proc clock_port_of {net} {
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set ::clock_delay_index 0

# A new delay cell's name. A later stage's session counts again from the
# start, so names in use are skipped.
proc clock_delay_name {prefix} {
  set block [ord::get_db_block]
  set name "${prefix}_[incr ::clock_delay_index]"
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL" || [$block findNet ${name}_gate_net] ne "NULL"} {
    set name "${prefix}_[incr ::clock_delay_index]"
  }
  return $name
}

proc is_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [$inst findITerm X]
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return [$inst findITerm GCLK]
  }
  return "NULL"
}

proc clock_children {inst} {
  set output [clock_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set children {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend children [$iterm getInst]
    }
  }
  return $children
}

# Mark the registers on the paths of the functional ports of the core clock:
# those that the pixel inputs and out_ready reach, and those that reach the
# stream outputs, through up to the given number of cells of logic less one
# (the tree's balance after the tree takes 6; the port balance takes whole
# cones, as sign-off counts port registers)
proc mark_port_registers {{levels 6}} {
  array unset ::port_registers
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set seen [dict create]
    if {[$bterm getIoType] eq "INPUT" && ([string match pix* $name] || $name eq "out_ready")} {
      set nets [list [$bterm getNet]]
      for {set depth 0} {$depth < $levels && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          if {[dict exists $seen [$net getId]]} continue
          dict set seen [$net getId] 1
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
              if {[[$iterm getMTerm] getName] eq "D"} {
                set ::port_registers([$inst getName]) 1
              }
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
    } elseif {[$bterm getIoType] eq "OUTPUT" && [string match out_* $name]} {
      set nets [list [$bterm getNet]]
      for {set depth 0} {$depth < $levels && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          if {[dict exists $seen [$net getId]]} continue
          dict set seen [$net getId] 1
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} continue
          set inst [$driver getInst]
          if {[is_register $inst]} {
            set ::port_registers([$inst getName]) 1
            continue
          }
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
        set nets $next
      }
    }
  }
  puts "Clock balance: [array size ::port_registers] registers on the functional ports"
}

# Tell whether a tree cell (a buffer or a gate) leads to registers only,
# give the latest register arrival below it at one corner, and tell whether
# a functional port register lies below it
proc register_subtree {inst corner} {
  global subtree_memo
  set key [$inst getName]
  if {[info exists subtree_memo($key)]} {
    return $subtree_memo($key)
  }
  set only 1
  set latest ""
  set port 0
  set children [clock_children $inst]
  if {[llength $children] == 0} {
    set only 0
  }
  foreach child $children {
    if {[is_register $child]} {
      set arrival [clock_arrival [sta::find_pin "[$child getName]/CLK"] $corner]
      if {[info exists ::port_registers([$child getName])]} {
        set port 1
      }
    } else {
      lassign [register_subtree $child $corner] child_only arrival child_port
      if {!$child_only} {
        set only 0
      }
      if {$child_port} {
        set port 1
      }
    }
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  set subtree_memo($key) [list $only $latest $port]
  return $subtree_memo($key)
}

proc clock_input {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Put a chain of small buffers ahead of a buffer's input, or behind a gate's
# output, so that a chain on a gated branch is gated too and stops while
# the gate is closed
proc delay_clock_branch {inst stages master {prefix clkdelay}} {
  set block [ord::get_db_block]
  set gate [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
  set pin [expr {$gate ? [clock_output $inst] : [clock_input $inst]}]
  set end_net [$pin getNet]
  $pin disconnect
  if {$gate} {
    set net [odb::dbNet_create $block "[clock_delay_name $prefix]_gate_net"]
    $net setSigType CLOCK
    $pin connect $net
  } else {
    set net $end_net
  }
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name [clock_delay_name $prefix]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$gate && $stage == $stages - 1} {
      set net $end_net
    } else {
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
  }
  if {!$gate} {
    $pin connect $net
  }
}

# Delay an early register subtree from the top down: as much at its root as
# its latest register allows, then the rest at each branch below. A branch
# with a functional port register aims below the target by the port offset,
# because sign-off holds port registers within 0.5 ns of the mean arrival,
# which lies below the target, and a long chain ends later once routed.
proc delay_subtree {inst shift target tolerance stage master} {
  lassign [register_subtree $inst $::balance_corner] only latest port
  set stages 0
  set aim [expr {$port ? $target - $::balance_port_offset : $target}]
  if {$latest ne ""} {
    set room [expr {$aim - $latest - $shift}]
    if {$room > $tolerance} {
      set stages [expr {int(floor($room / $stage))}]
    }
  }
  if {$stages > 0} {
    delay_clock_branch $inst $stages $master
    set shift [expr {$shift + $stages * $stage}]
  }
  set added $stages
  foreach child [clock_children $inst] {
    if {![is_register $child]} {
      incr added [delay_subtree $child $shift $target $tolerance $stage $master]
    }
  }
  return $added
}

# Delay the register subtrees of a clock whose registers arrive well before
# the target, the arrival below which the given share of its registers lie.
# A chain link's delay depends on its load and input edge, so each pass is
# timed again and the next one delays what is still early.
proc delay_early_registers {clock_port corner share tolerance_ns stage_ns master_name passes port_offset_ns} {
  global subtree_memo
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set ::balance_corner $corner
  set ::balance_port_offset $port_offset_ns
  mark_port_registers

  # Target from the registers' arrivals
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[clock_port_of $net] ne $clock_port} continue
    lappend arrivals [clock_arrival [sta::find_pin "[$inst getName]/CLK"] $corner]
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int($share * ([llength $arrivals] - 1))}]]
  puts [format "Clock balance: %s %d registers, target %.3f ns at %s" $clock_port [llength $arrivals] $target $corner]

  for {set pass 1} {$pass <= $passes} {incr pass} {
    array unset subtree_memo
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # Roots of the register subtrees: buffers and gates that lead to
    # registers only, driven by a cell that does not
    set roots {}
    foreach inst [$block getInsts] {
      set output [clock_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
      lassign [register_subtree $inst $corner] only latest
      if {!$only} continue
      set driver [[[clock_input $inst] getNet] getFirstOutput]
      if {$driver ne "NULL" && [clock_output [$driver getInst]] ne "NULL"} {
        lassign [register_subtree [$driver getInst] $corner] parent_only parent_latest
        if {$parent_only} continue
      }
      if {[clock_port_of [[clock_input $inst] getNet]] ne $clock_port} continue
      lappend roots $inst
    }
    set added 0
    foreach root $roots {
      incr added [delay_subtree $root 0.0 $target $tolerance_ns $stage_ns $master]
    }
    puts "Clock balance: pass $pass, $added buffers ahead of [llength $roots] register subtrees"
    if {$added == 0} break
  }
}

# Put a chain of small buffers between a register's clock pin and its net,
# beside the register
proc delay_clock_pin {iterm stages master prefix} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name [clock_delay_name $prefix]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
  }
  $iterm connect $net
}

# Hold the functional port registers near the registers' mean clock arrival,
# the reference that sign-off holds them to within 0.5 ns at the slow corner.
# The tree's balance (delay_early_registers) places them once, but every
# later change of the tree moves them again: the clock slew repair grows
# drivers and puts repeaters on long routes, which makes their branches
# earlier. This runs on the global routes after each clock slew pass there
# (flow/antenna.tcl), which come after every other change of the tree. It
# does not run on the placement estimate after the tree: in a trial that
# did (runs/port_skew.rst, T1), registers that it delayed there read up to
# 0.403 ns after the mean on the global routes.
#
# A port register that arrives more than early_ns before the mean gets
# stages of about stage_ns each, up to aim_ns before the mean: ahead of its
# leaf's driver where every load of the leaf is such a register (behind a
# gate's output, so that the chain is gated too), else ahead of its own
# clock pin. Later registers are not moved: no cell makes a branch earlier
# without moving the rest of the tree. Each pass is timed again, until none
# is early. Returns the number of cells added.
proc balance_port_registers {clock_port corner early_ns aim_ns stage_ns master_name passes wires prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  mark_port_registers 1000000
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    clock_slew_retime $wires
    sta::worst_slack_cmd max
    # The mean over every register of the clock, and the port registers'
    # arrivals
    set sum 0.0
    set count 0
    set arrival [dict create]
    foreach inst [$block getInsts] {
      if {![is_register $inst]} continue
      set net [[$inst findITerm CLK] getNet]
      if {[clock_port_of $net] ne $clock_port} continue
      set value [clock_arrival [sta::find_pin "[$inst getName]/CLK"] $corner]
      if {$value eq ""} continue
      set sum [expr {$sum + $value}]
      incr count
      if {[info exists ::port_registers([$inst getName])]} {
        dict set arrival [$inst getName] $value
      }
    }
    set mean [expr {$sum / $count}]
    set least ""
    set most ""
    set early [dict create]
    dict for {name value} $arrival {
      set offset [expr {$value - $mean}]
      if {$least eq "" || $offset < $least} { set least $offset }
      if {$most eq "" || $offset > $most} { set most $offset }
      if {$offset < -$early_ns} {
        dict set early $name $value
      }
    }
    puts [format "Port balance: pass %d (%s), %s mean %.3f ns at %s over %d registers, %d port registers from %+.3f to %+.3f ns, %d earlier than %.3f ns" \
      $pass $wires $clock_port $mean $corner $count [dict size $arrival] $least $most [dict size $early] [expr {$mean - $early_ns}]]
    if {$pass == $passes || [dict size $early] == 0} break

    # Group the early registers by their clock net
    set leaves [dict create]
    dict for {name value} $early {
      set inst [$block findInst $name]
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    if {$wires eq "routed"} {
      global_route -start_incremental
    }
    set added 0
    set at_driver 0
    set at_pin 0
    dict for {net_name insts} $leaves {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      set whole [expr {$driver ne "NULL" && [llength $loads] == [llength $insts] && [clock_output [$driver getInst]] ne "NULL"}]
      if {$whole} {
        # The latest of them sets the chain, so that none passes the aim
        set latest [tcl::mathfunc::max {*}[lmap inst $insts {dict get $early [$inst getName]}]]
        set stages [expr {max(1, int(floor(($mean - $aim_ns - $latest) / $stage_ns)))}]
        delay_clock_branch [$driver getInst] $stages $master $prefix
        incr added $stages
        incr at_driver
      } else {
        foreach inst $insts {
          set value [dict get $early [$inst getName]]
          set stages [expr {max(1, int(floor(($mean - $aim_ns - $value) / $stage_ns)))}]
          delay_clock_pin [$inst findITerm CLK] $stages $master $prefix
          incr added $stages
          incr at_pin
        }
      }
    }
    puts "Port balance: pass $pass ($wires), $added cells ahead of $at_driver leaf drivers and $at_pin register clock pins"
    incr total $added
    detailed_placement
    if {$wires eq "routed"} {
      global_route -end_incremental
    }
  }
  return $total
}
