# Karri-CMP hand-off views read back

source $::env(SCRIPTS_DIR)/util.tcl
set step $::env(READ_STEP)
set views $::env(VIEWS_DIR)
set source $::env(VIEW_SOURCE)
set scratch $::env(READ_DIR)
set corners [split $::env(CORNERS)]

# Ports whose timing the model is read at
set clock_inputs {pix0_data[0] pix1_valid pix2_sof pix3_class[2] out_ready}
set clock_outputs {out_data[0] out_data[63] out_valid out_last}

proc read_tech_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Time the chosen ports from and to the clock edge at the block's pins, with no
# uncertainty, derate or driver, as the timing model was made
proc constrain_ports {} {
  create_clock -name clk -period 8.333 [get_ports clk]
  create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_input_delay 0.0 -clock clk [get_ports $::clock_inputs]
  set_input_delay 0.0 -clock ring_clk [get_ports ring_in]
  set_output_delay 0.0 -clock clk [get_ports $::clock_outputs]
  set_output_delay 0.0 -clock ring_clk [get_ports ring_out]
  set_load 0.020 [all_outputs]
}

proc worst_slack {delay args} {
  set worst ""
  foreach timing_path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1] {
    set slack [get_property $timing_path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return {port check slack} for every chosen port
proc port_slacks {} {
  set rows {}
  foreach port [concat $::clock_inputs ring_in] {
    lappend rows [list $port setup [worst_slack max -from [get_ports $port]]]
    lappend rows [list $port hold [worst_slack min -from [get_ports $port]]]
  }
  foreach port [concat $::clock_outputs ring_out] {
    lappend rows [list $port output [worst_slack max -to [get_ports $port]]]
  }
  return $rows
}

# Database: the block's own timing at the chosen ports
if {$step eq "database"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set corner [lindex $corners 0]
  read_db $source/6_final.odb
  read_spef -corner $corner $views/karri_cmp_$corner.spef
  constrain_ports
  set handle [open $scratch/ports_$corner.tsv w]
  foreach row [port_slacks] {
    puts $handle [join $row "\t"]
  }
  close $handle
  puts "Read: block timing at $corner written to $scratch/ports_$corner.tsv"

  # Report the insertion delay that the port budgets count from, and the
  # earliest output change, which the model does not hold
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach clock {clk ring_clk} {
    puts [format "Read: %s mean arrival at the registers %.3f ns at %s" $clock [mean_clock_arrival $clock] $corner]
  }
  report_clock_latency
  foreach port [concat $clock_outputs ring_out] {
    puts [format "Read: %s earliest change %.3f ns after the clock edge at the pin, %s" \
      $port [worst_slack min -to [get_ports $port]] $corner]
  }
  exit
}

# Timing model: the same ports on one instance of the block, as a top level sees it
if {$step eq "model"} {
  set corner [lindex $corners 0]

  # Write a top level with one instance, its ports taken from the pin table
  set widths {}
  set handle [open $views/karri_cmp_pins.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name direction edge
    if {$edge eq "area"} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set name $bus
    } else {
      set bit -1
    }
    if {![dict exists $widths $name] || [lindex [dict get $widths $name] 1] < $bit} {
      dict set widths $name [list $direction $bit]
    }
  }
  close $handle
  set handle [open $scratch/karri_cmp_top.v w]
  puts $handle "module karri_cmp_top ([join [dict keys $widths] {, }]);"
  dict for {name shape} $widths {
    lassign $shape direction bit
    set range [expr {$bit >= 0 ? "\[$bit:0\] " : ""}]
    puts $handle "  $direction $range$name;"
  }
  set connections {}
  foreach name [dict keys $widths] {
    lappend connections ".$name\($name\)"
  }
  puts $handle "  karri_cmp block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  # Read the abstract, the model and the top level
  read_lef $::env(TECH_LEF)
  read_lef $views/karri_cmp.lef
  read_liberty $views/karri_cmp_$corner.lib
  read_verilog $scratch/karri_cmp_top.v
  link_design karri_cmp_top
  constrain_ports

  # Compare with the block's own timing
  set reference {}
  set handle [open $scratch/ports_$corner.tsv]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] port check slack
    dict set reference $port,$check $slack
  }
  close $handle
  puts "Read: slack at the block's ports, $corner corner: database, timing model, difference, and the model's arc (ns)"
  set largest 0.0
  foreach row [port_slacks] {
    lassign $row port check slack
    set block [dict get $reference $port,$check]
    set difference [expr {$slack - $block}]
    set largest [expr {max($largest, abs($difference))}]
    set period [expr {[string match ring_* $port] ? 50.0 : 8.333}]
    set arc [dict get [list setup [expr {$period - $slack}] hold [expr {-$slack}] output [expr {$period - $slack}]] $check]
    set name [dict get {setup "setup" hold "hold" output "clock to output"} $check]
    puts [format "  %-14s %-6s %8.3f %8.3f %+7.3f   %s %.3f" $port $check $block $slack $difference $name $arc]
  }
  puts [format "Read: largest difference at %s %.3f ns" $corner $largest]
  exit
}

# Abstract and netlist: what a top level reads and links
if {$step eq "abstract"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_tech_lefs
  read_lef $views/karri_cmp.lef
  read_verilog $views/karri_cmp.v
  link_design karri_cmp
  set block [ord::get_db_block]

  # Count the netlist against the database
  set database [odb::dbDatabase_create]
  odb::read_db $database $source/6_final.odb
  set reference [[$database getChip] getBlock]
  set fill 0
  foreach inst [$reference getInsts] {
    incr fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  }
  set macros 0
  foreach inst [$block getInsts] {
    incr macros [expr {[[$inst getMaster] getType] eq "BLOCK"}]
  }
  puts [format "Read: netlist %d instances (%d macros), %d ports" \
    [llength [$block getInsts]] $macros [llength [$block getBTerms]]]
  puts [format "Read: database %d instances, %d of them fill cells, %d ports with the two supplies" \
    [llength [$reference getInsts]] $fill [llength [$reference getBTerms]]]

  # Read the abstract's outline, pins and layers
  set master [[ord::get_db] findMaster karri_cmp]
  set dbu [$block getDbUnitsPerMicron]
  set die [$reference getDieArea]
  puts [format "Read: LEF %.2f x %.2f um, database die %.2f x %.2f um, %d LEF pins" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [llength [$master getMTerms]]]
  set pin_layers {}
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        dict incr pin_layers $layer
        lappend shapes [list [$mterm getName] $layer \
          [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
          [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
      }
    }
  }
  set obstruction_layers {}
  foreach box [$master getObstructions] {
    dict incr obstruction_layers [[$box getTechLayer] getName]
  }
  puts "Read: LEF pin shapes by layer: $pin_layers"
  puts "Read: LEF obstructions by layer: $obstruction_layers"

  # Compare the pin table with the abstract, shape by shape
  set table {}
  set handle [open $views/karri_cmp_pins.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name - - layer x y
    lappend table [list $name $layer $x $y]
  }
  close $handle
  set missing {}
  foreach shape $shapes {
    if {[lsearch -exact $table $shape] < 0} {
      lappend missing "LEF $shape"
    }
  }
  foreach row $table {
    if {[lsearch -exact $shapes $row] < 0} {
      lappend missing "table $row"
    }
  }
  puts [format "Read: pin table %d rows, LEF %d pin shapes, %d found in one and not the other" \
    [llength $table] [llength $shapes] [llength $missing]]
  foreach line [lrange $missing 0 9] {
    puts "  $line"
  }

  # Follow each scan chain in the netlist, through buffers and delay cells
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set end ""
    while {$end eq ""} {
      set next ""
      set nets [list $net]
      for {set depth 0} {$depth < 6 && $next eq "" && $end eq ""} {incr depth} {
        set further {}
        foreach hop $nets {
          foreach bterm [$hop getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
              set end [$bterm getName]
            }
          }
          foreach iterm [$hop getITerms] {
            set cell [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [string match sg13g2_sdf* [$cell getName]]} {
              set next [$iterm getInst]
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [$cell getName]]} {
              lappend further [[[$iterm getInst] findITerm X] getNet]
            }
          }
        }
        set nets $further
      }
      if {$next eq ""} break
      incr flops
      set net [[$next findITerm Q] getNet]
    }
    lappend lengths "$chain:$flops[expr {$end eq "scan_out\[$chain\]" ? "" : " (ends at '$end')"}]"
  }
  puts "Read: scan chains in the netlist, chain:flops, [join $lengths {, }]"
  exit
}

# Netlist with supplies: every cell's supply pins on the two supply nets. No
# Liberty is read, because the linker then keeps only the Liberty's ports.
if {$step eq "supply"} {
  read_tech_lefs
  read_verilog $views/karri_cmp_supply.v
  link_design karri_cmp
  set block [ord::get_db_block]
  set open 0
  set tied {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        incr open
      } else {
        dict incr tied [$net getName]
      }
    }
  }
  puts [format "Read: supply netlist %d instances, %d ports, supply pins on nets: %s, unconnected: %d" \
    [llength [$block getInsts]] [llength [$block getBTerms]] $tied $open]
  exit
}

# Constraints: each mode's file on the netlist and parasitics alone
if {$step eq "sdc"} {
  set mode $::env(MODE)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_tech_lefs
  read_verilog $views/karri_cmp.v
  link_design karri_cmp
  foreach corner $corners {
    read_spef -corner $corner $views/karri_cmp_$corner.spef
  }
  read_sdc $views/sdc/karri_cmp_$mode.sdc

  # Compare with the worst slack that the writing session gave
  set handle [open $views/sdc/karri_cmp_$mode.sdc]
  set written {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^#\s+(setup|hold) (\S+) ns at (\S+)$} $line -> check slack corner]} {
      dict set written $check,$corner $slack
    }
  }
  close $handle
  puts "Read: $mode constraints on the netlist, worst slack against the writing session (ns)"
  foreach corner $corners {
    foreach {delay check} {max setup min hold} {
      set slack [worst_slack $delay -scenes $corner]
      puts [format "  %-5s %-5s %8.3f %8s" $corner $check $slack [dict get $written $check,$corner]]
    }
  }
  exit
}

error "unknown READ_STEP $step"
