# Karri-CMP floorplan and scan check

set floorplan_odb $::env(FLOORPLAN_ODB)
set placed_odb $::env(PLACED_ODB)
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Read a database into its own session object
proc load_block {path} {
  if {![file exists $path]} {
    error "no database at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Sum the standard-cell and macro areas of a block
proc cell_areas {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Starting utilization and outline, from the floorplan after scan replacement
puts "Reading $floorplan_odb"
set block [load_block $floorplan_odb]
lassign [cell_areas $block] cells macros
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set start [expr {100.0 * ($cells + $macros) / $core_area}]
check "starting utilization" [expr {abs($start - 52.0) <= 1.0}] \
  [format "%.2f%% of %.0f um2 (cells %.0f um2, macros %.0f um2), target 52%% within 1 point" $start $core_area $cells $macros]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check "outline" [expr {abs($aspect - 1.6) <= 0.002}] \
  [format "%.2f x %.2f um, north edge %.4f times the depth" [microns $block [$die dx]] [microns $block [$die dy]] $aspect]

# Everything else on the placed design
puts "Reading $placed_odb"
set block [load_block $placed_odb]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Find each macro's lane, kind, box and the edge that carries its signal pins
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  regexp {(\d+)} [$inst getName] -> lane
  set box [$inst getBBox]
  set pins_low ""
  set pins_high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {$pins_low eq "" || [$pin yMin] < $pins_low} { set pins_low [$pin yMin] }
    if {$pins_high eq "" || [$pin yMax] > $pins_high} { set pins_high [$pin yMax] }
  }
  if {$pins_high <= [$box yMin] + 1000} {
    set edge south
  } elseif {$pins_low >= [$box yMax] - 1000} {
    set edge north
  } else {
    set edge mixed
  }
  set kind [expr {[string match *256x16* [$master getName]] ? "line_buffer" : "bank"}]
  dict set macros "$kind$lane" [list $inst $box $edge [$inst getOrient] [$inst getPlacementStatus]]
}
check "macro count" [expr {[dict size $macros] == 8}] "[dict size $macros] macros, 4 line buffers and 4 banks expected"

# Pin sides and order
proc port_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set box [$bterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} {
    return ""
  }
  return $box
}

proc group_span {block pattern} {
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x [$box xCenter]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  return [list $low $high]
}

set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [port_box $block $name]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  set north [expr {[$box yMax] == $die_y1}]
  set west [expr {[$box xMin] == 0}]
  if {[regexp {^(pix|out_|clk$)} $name]} {
    if {!$north} { lappend misplaced $name }
  } elseif {!$west} {
    lappend misplaced $name
  }
}
check "pins placed" [expr {[llength $unplaced] == 0}] "unplaced: [llength $unplaced] [lrange $unplaced 0 5]"
check "pin sides" [expr {[llength $misplaced] == 0}] \
  "pixel lanes, clk and the stream on the north edge, the rest on the west edge; misplaced: [llength $misplaced] [lrange $misplaced 0 5]"

set order {pix0_* pix1_* clk pix2_* pix3_* out_*}
set previous ""
set in_order 1
set spans {}
foreach pattern $order {
  lassign [group_span $block $pattern] low high
  lappend spans [format "%s %.0f-%.0f" $pattern [microns $block $low] [microns $block $high]]
  if {$previous ne "" && $low <= $previous} {
    set in_order 0
  }
  set previous $high
}
check "north pin order" $in_order "west to east: [join $spans {, }]"

# Macro orientation, pin edges and position under the lanes
set positions_ok 1
set notes {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $macros line_buffer$lane] || ![dict exists $macros bank$lane]} {
    set positions_ok 0
    lappend notes "lane $lane lacks a macro"
    continue
  }
  lassign [dict get $macros line_buffer$lane] inst box edge orient status
  lassign [group_span $block "pix${lane}_*"] low high
  set centre [expr {($low + $high) / 2}]
  if {$orient ne "MX" || $edge ne "north" || $centre < [$box xMin] || $centre > [$box xMax]} {
    set positions_ok 0
    lappend notes "line buffer $lane is $orient with pins $edge, x [microns $block [$box xMin]]-[microns $block [$box xMax]] against lane pins at [microns $block $centre]"
  }
  if {$status ni {FIRM LOCKED COVER}} {
    set positions_ok 0
    lappend notes "line buffer $lane is $status"
  }
}
foreach lane {0 3} {
  lassign [dict get $macros bank$lane] inst box edge orient status
  if {$orient ne "R0" || $edge ne "south"} {
    set positions_ok 0
    lappend notes "bank $lane (upper row) is $orient with pins $edge"
  }
}
foreach lane {1 2} {
  lassign [dict get $macros bank$lane] inst box edge orient status
  if {$orient ne "MX" || $edge ne "north"} {
    set positions_ok 0
    lappend notes "bank $lane (lower row) is $orient with pins $edge"
  }
}
check "macro orientation" $positions_ok \
  "line buffers MX under their lanes with pins up, banks 0 and 3 R0 pins down, banks 1 and 2 MX pins up [join $notes {; }]"

set upper0 [lindex [dict get $macros bank0] 1]
set upper3 [lindex [dict get $macros bank3] 1]
set lower1 [lindex [dict get $macros bank1] 1]
set lower2 [lindex [dict get $macros bank2] 1]
set gap [microns $block [expr {[$upper3 xMin] - [$upper0 xMax]}]]
check "upper bank channel" [expr {$gap >= 60.0}] [format "%.2f um between banks 0 and 3, at least 60 um" $gap]
set facing [expr {[$upper0 yMin] > [$lower1 yMax] && [$upper3 yMin] > [$lower2 yMax]
  && [$upper0 xMin] == [$lower1 xMin] && [$upper3 xMin] == [$lower2 xMin]}]
check "bank rows" $facing [format "upper row above a %.2f um channel over the lower row" \
  [microns $block [expr {[$upper0 yMin] - [$lower1 yMax]}]]]

# Keep-outs: no row, and once legalized no standard cell, within the halo of a macro
set halo [expr {10.0 * [$block getDbUnitsPerMicron]}]
proc near_macro {box macros halo} {
  dict for {key value} $macros {
    set macro [lindex $value 1]
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
        && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      return $key
    }
  }
  return ""
}

set intruders {}
foreach row [$block getRows] {
  set key [near_macro [$row getBBox] $macros $halo]
  if {$key ne ""} {
    lappend intruders "row [$row getName] near $key"
  }
}
set legal 1
set first_row [lindex [$block getRows] 0]
set row_y0 [lindex [$first_row getOrigin] 1]
set row_height [[$first_row getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {([lindex [$inst getLocation] 1] - $row_y0) % $row_height != 0} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set key [near_macro [$inst getBBox] $macros $halo]
    if {$key ne ""} {
      lappend intruders "[$inst getName] near $key"
    }
  }
  set scope "rows and legalized cells"
} else {
  set scope "rows only, the cells are not legalized yet"
}
check "macro keep-outs" [expr {[llength $intruders] == 0}] \
  "within 10 um of a macro ($scope): [llength $intruders] [lrange $intruders 0 3]"

# Routing layers: the flow's settings, then the database
set config [read [open flow/config.mk]]
set fastroute [read [open flow/fastroute.tcl]]
set settings_ok [expr {[regexp {MIN_ROUTING_LAYER = Metal2\s} $config]
  && [regexp {MAX_ROUTING_LAYER = TopMetal1\s} $config]
  && [regexp {set_routing_layers -signal Metal2-TopMetal1} $fastroute]}]
check "routing layer settings" $settings_ok "signal routing Metal2 to TopMetal1 in flow/config.mk and flow/fastroute.tcl"

set top_shapes 0
set supply_pins_ok 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {TopMetal2 Metal1}} { incr top_shapes }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} { incr top_shapes }
      if {[$bterm getSigType] in {POWER GROUND} && $layer eq "TopMetal1"} { incr supply_pins_ok }
    }
  }
}
check "nothing on TopMetal2" [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2, or signal wires on Metal1"
check "supply pins" [expr {$supply_pins_ok > 0}] "$supply_pins_ok TopMetal1 pin shapes on VDD and VSS"

# SRAM grid: Metal5 straps of each supply at 40 um or less across every macro
set grid_notes {}
dict for {key value} $macros {
  set macro [lindex $value 1]
  foreach net_name {VDD VSS} {
    set ys {}
    if {[$block findNet $net_name] eq "NULL"} continue
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
        set span [expr {min([$wire xMax], [$macro xMax]) - max([$wire xMin], [$macro xMin])}]
        if {$span >= 0.9 * ([$macro xMax] - [$macro xMin])
            && [$wire yMin] >= [$macro yMin] && [$wire yMax] <= [$macro yMax]} {
          lappend ys [expr {([$wire yMin] + [$wire yMax]) / 2}]
        }
      }
    }
    set ys [lsort -integer -unique $ys]
    set worst [expr {[llength $ys] ? [lindex $ys 0] - [$macro yMin] : [$macro yMax] - [$macro yMin]}]
    for {set index 1} {$index < [llength $ys]} {incr index} {
      set worst [expr {max($worst, [lindex $ys $index] - [lindex $ys [expr {$index - 1}]])}]
    }
    if {[llength $ys]} {
      set worst [expr {max($worst, [$macro yMax] - [lindex $ys end])}]
    }
    if {[microns $block $worst] > 40.0} {
      lappend grid_notes [format "%s %s gap %.1f um" $key $net_name [microns $block $worst]]
    }
  }
}
# Every macro supply pin on its net, and that net's Metal5 straps joined to the pins by vias
dict for {key value} $macros {
  lassign $value inst macro
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend grid_notes "$key $pin is not on $expected"
    }
  }
  foreach net_name {VDD VSS} {
    set vias 0
    if {[$block findNet $net_name] eq "NULL"} {
      lappend grid_notes "no $net_name net"
      continue
    }
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        if {$via eq "NULL" || ![string match -nocase *via4* [$via getName]]} continue
        if {[$wire xMin] >= [$macro xMin] && [$wire xMax] <= [$macro xMax]
            && [$wire yMin] >= [$macro yMin] && [$wire yMax] <= [$macro yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend grid_notes "$key has no Metal4 to Metal5 via on $net_name"
    }
  }
}
check "SRAM grid" [expr {[llength $grid_notes] == 0}] "supply pins on VDD and VSS, Metal5 straps of each across nine tenths of every macro at most 40 um apart, vias down to Metal4 [join $grid_notes {; }]"

# Scan chains
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Follow a net through buffers to the scan inputs and output ports that it reaches
proc scan_reach {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  if {[llength [lindex [scan_reach [$bterm getNet]] 0]] > 0} { incr stitched }
}
if {$stitched == 0} {
  check "scan chains" 0 "no scan input reaches a scan flop, so no chain is stitched"
} else {
  set chained 0
  set chain_notes {}
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domains {}
    set length 0
    set last ""
    set ended 0
    while {$length <= 2000} {
      lassign [scan_reach $net] flops ports
      if {[llength $ports] > 0} {
        if {$ports ne [list "scan_out\[$chain\]"] || [llength $flops] > 0} {
          lappend chain_notes "chain $chain reaches $ports"
        }
        set ended 1
        break
      }
      if {[llength $flops] != 1} {
        lappend chain_notes "chain $chain forks or stops after $length flops"
        break
      }
      set last [lindex $flops 0]
      incr length
      dict set domains [clock_port [$last findITerm CLK]] 1
      set net [[$last findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend chain_notes "chain $chain stops at an unconnected Q"
        break
      }
    }
    lappend lengths $length
    incr chained $length
    if {!$ended} continue
    if {$length > 600} {
      lappend chain_notes "chain $chain holds $length flops"
    }
    set expected [expr {$chain == 15 ? "ring_clk" : "clk"}]
    if {[dict keys $domains] ne [list $expected]} {
      lappend chain_notes "chain $chain mixes or misses its clock: [dict keys $domains]"
    }
    if {$last ne "" && [string match *meta_q* [$last getName]]} {
      lappend chain_notes "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {$chained != $scan_flops} {
    lappend chain_notes "$chained of $scan_flops scan flops on chains"
  }
  check "scan chains" [expr {[llength $chain_notes] == 0}] \
    "16 chains of [join $lengths {, }] flops, core chains on clk, chain 15 on ring_clk [join $chain_notes {; }]"
}

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
