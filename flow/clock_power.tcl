# Karri-CMP clock network power by kind

# Load the database with the typical views, as sign-off's power check does.
# The one corner is named slow so that an estimate can take the flow's slow
# layer values, the nearest to the typical extraction that it has.
define_corners slow
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $::env(ADDITIONAL_TYP_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(CLOCK_POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Use extracted wires where given, else the flow's estimate at the slow corner's layer values
if {$::env(CLOCK_POWER_SPEF) ne ""} {
  read_spef $::env(CLOCK_POWER_SPEF)
  set wires "extracted ($::env(CLOCK_POWER_SPEF))"
} else {
  set ::env(CORNERS) slow
  source $::env(LAYER_PARASITICS_FILE)
  set wires "estimated from placement"
  if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
  } else {
    set wires "estimated from the global routes"
  }
}
puts "Clock power: wires $wires"

# Apply the bench's activity by pin name, as sign-off does. Pins that the
# activity file does not name (new tree buffers) take the propagated activity.
namespace eval ::so {}
source $::env(CLOCK_POWER_ACTIVITY)
set named 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr named
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts "Clock power: activity applied to $named pins"

# Walk the clock network from each clock port, level by level
set block [ord::get_db_block]
array set kind {}
array set level {}
array set sram_only {}
set tree {}
set flops 0
set sram_pins 0
set other_sinks 0
set gates 0
foreach port {clk ring_clk} {
  set nets [list [list [[$block findBTerm $port] getNet] 0 root]]
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net depth parent
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
          set kind($inst) gate
          incr gates
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          set output_net [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
          if {$output_net eq "NULL"} {
            set kind($inst) load
            set level($inst) [expr {$depth + 1}]
            lappend tree $inst
            continue
          }
          set kind($inst) buffer
        } elseif {[string match RM_IHPSG13_* $master]} {
          incr sram_pins
          continue
        } elseif {[string match sg13g2_sdf* $master]} {
          incr flops
          continue
        } else {
          incr other_sinks
          continue
        }
        set level($inst) [expr {$depth + 1}]
        lappend tree $inst
        set output [expr {$kind($inst) eq "gate" ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
        lappend next [list [[$inst findITerm $output] getNet] $level($inst) $inst]
      }
    }
    set nets $next
  }
}

# Name each buffer's kind: a delay chain link drives one tree buffer and
# nothing else, an SRAM branch buffer reaches SRAM clock pins only
proc sink_summary {inst} {
  global kind
  set master [[$inst getMaster] getName]
  set output [expr {$kind($inst) eq "gate" ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
  set loads {}
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [$iterm getInst]
  }
  return $loads
}
proc reaches_sram_only {inst} {
  global kind sram_only
  if {[info exists sram_only($inst)]} {
    return $sram_only($inst)
  }
  set result 1
  foreach load [sink_summary $inst] {
    if {[string match RM_IHPSG13_* [[$load getMaster] getName]]} continue
    if {![info exists kind($load)] || $kind($load) ne "buffer" || ![reaches_sram_only $load]} {
      set result 0
      break
    }
  }
  set sram_only($inst) $result
  return $result
}

# Sum power by kind, size and level
proc add {table key values} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0 0.0}
  }
  lassign $sums($key) count internal switching leakage total
  lassign $values i s l t
  set sums($key) [list [incr count] [expr {$internal + $i}] [expr {$switching + $s}] [expr {$leakage + $l}] [expr {$total + $t}]]
}

set scene [sta::cmd_scene]
array set by_kind {}
array set by_size {}
array set by_level {}
set wire_power 0.0
set pin_power 0.0
foreach inst $tree {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} {
    error "no timing instance for [$inst getName]"
  }
  set power [sta::instance_power $sta_inst $scene]
  set master [[$inst getMaster] getName]
  set loads [sink_summary $inst]
  if {$kind($inst) eq "gate"} {
    set label "clock gates"
  } elseif {$kind($inst) eq "load"} {
    set label "dummy loads"
  } elseif {[reaches_sram_only $inst]} {
    set label "SRAM branch buffers"
  } elseif {[llength $loads] == 1 && [info exists kind([lindex $loads 0])] && $kind([lindex $loads 0]) eq "buffer"} {
    set label "delay chain buffers"
  } else {
    set label "tree buffers"
  }
  add by_kind $label $power
  add by_size $master $power
  add by_level [format "%02d" $level($inst)] $power

  # Split the output net's switching power between its wire and its pins
  if {$kind($inst) ne "load"} {
    set output [expr {$kind($inst) eq "gate" ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
    set pin [$sta_inst find_pin $output]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      error "no output net at [$inst getName]/$output ($master)"
    }
    set net [$pin net]
    set pin_cap [$net pin_capacitance $scene max]
    set wire_cap [$net wire_capacitance $scene max]
    set switching [lindex $power 1]
    if {$pin_cap + $wire_cap > 0} {
      set wire_power [expr {$wire_power + $switching * $wire_cap / ($pin_cap + $wire_cap)}]
      set pin_power [expr {$pin_power + $switching * $pin_cap / ($pin_cap + $wire_cap)}]
    }
  }
}

# Report the groups as the power report gives them
report_power
puts [format "Clock power: %d tree cells, %d clock gates, %d register clock pins, %d SRAM clock pins, %d other sinks" \
  [llength $tree] $gates $flops $sram_pins $other_sinks]
proc print_table {title table} {
  upvar $table sums
  puts "Clock power: $title"
  puts [format "  %-24s %6s %10s %10s %10s %10s" "" cells "internal" "switching" "leakage" "total mW"]
  foreach key [lsort [array names sums]] {
    lassign $sums($key) count internal switching leakage total
    puts [format "  %-24s %6d %10.3f %10.3f %10.4f %10.3f" $key $count [expr {$internal * 1e3}] \
      [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  }
}
print_table "by kind" by_kind
print_table "by size" by_size
print_table "by level" by_level
puts [format "Clock power: switching on the clock nets' wires %.3f mW, on their sink pins %.3f mW" \
  [expr {$wire_power * 1e3}] [expr {$pin_power * 1e3}]]
