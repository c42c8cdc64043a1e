# Karri-CMP hold delay cells by path class and corner

# Load the database at both corners with one mode's constraints
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ADDITIONAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(HOLD_MODE).sdc

# Use extracted wires where given, else the flow's estimate
if {$::env(HOLD_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(HOLD_SPEF_SLOW)
  read_spef -corner fast $::env(HOLD_SPEF_FAST)
  set wires extracted
} else {
  set ::env(CORNERS) "slow fast"
  source $::env(LAYER_PARASITICS_FILE)
  if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set wires "estimated from placement"
  } else {
    set wires "estimated from the global routes"
  }
}
puts "Hold cells: mode $::env(HOLD_MODE), wires $wires"

# Find the repair's hold cells
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    lappend cells $inst
  }
}

# Follow a hold cell's output through other buffers and delay cells to the
# pins that end its paths
proc path_ends {inst} {
  set ends {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach bterm [[$output getNet] getBTerms] {
        lappend ends [list port [$bterm getName]]
      }
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
          if {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend queue $load
          }
        } else {
          lappend ends [list $iterm [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $ends
}

proc end_class {end} {
  lassign $end iterm name
  if {$iterm eq "port"} {
    return "output port"
  }
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match RM_IHPSG13_* $master]} {
    return "macro input"
  }
  if {$pin eq "SCD"} {
    return "scan shift hop"
  }
  if {$pin eq "SCE"} {
    return "scan enable"
  }
  return "functional"
}

proc end_slack {end corner} {
  lassign $end iterm name
  if {$iterm eq "port"} {
    set pin [get_ports $name]
  } else {
    set pin [get_pins $name]
  }
  set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Give each cell the class and corner of its worst path end in this mode
array set count {}
set untimed 0
foreach inst $cells {
  set worst ""
  set worst_class ""
  set worst_corner ""
  foreach end [path_ends $inst] {
    foreach corner {slow fast} {
      set slack [end_slack $end $corner]
      if {$slack eq ""} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_class [end_class $end]
        set worst_corner $corner
      }
    }
  }
  if {$worst eq ""} {
    incr untimed
    continue
  }
  set key "$worst_class,$worst_corner"
  if {![info exists count($key)]} {
    set count($key) 0
  }
  incr count($key)
}
puts [format "Hold cells: %d in the database" [llength $cells]]
foreach key [lsort [array names count]] {
  lassign [split $key ,] class corner
  puts [format "Hold cells: mode %-7s %-15s worst at %-4s %5d" $::env(HOLD_MODE) $class $corner $count($key)]
}
puts [format "Hold cells: mode %-7s %d with no timed path end in this mode" $::env(HOLD_MODE) $untimed]
