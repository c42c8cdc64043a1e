# Karri-CMP hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set source $::env(VIEW_SOURCE)

# Load only this session's corners, so that the timing model holds no other corner's delays
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
set block [ord::get_db_block]

# Abstract, netlists and pin table, which need no timing
if {$view eq "abstract"} {

  # Keep only the TopMetal1 straps as supply pins. The grid also leaves a
  # 0.2 um pin wherever a Metal5 strap meets the east or west edge, and a
  # short TopMetal1 pin at both ends of every strap. The change stays in this
  # session and never reaches the database.
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne "TopMetal1"} continue
        lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set kept 0
    foreach strap $straps {
      lassign $strap layer x0 y0 x1 y1
      set inside 0
      foreach other $straps {
        lassign $other - ox0 oy0 ox1 oy1
        if {$other ne $strap && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      incr kept
    }
    $bpin setPlacementStatus FIRM
    puts "Views: $name pin is $kept TopMetal1 straps"
  }

  # Write the abstract with every routing layer blocked over the block
  write_abstract_lef -bloat_occupied_layers $views/karri_cmp.lef

  # Write the netlists without the fill cells, which hold no devices. The
  # antenna diodes stay, because the parasitics and the layout's devices name them.
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $views/karri_cmp.v
  write_verilog -include_pwr_gnd -remove_cells $fill $views/karri_cmp_supply.v

  source $::env(PROJECT_DIR)/flow/pin_table.tcl
  write_pin_table $views/karri_cmp_pins.csv
  puts "Views: LEF abstract, netlists and pin table written"
  exit
}

# Write each mode's constraints as they resolve on this database, at both corners
if {$view in {func func-140 shift capture}} {
  foreach corner {slow fast} {
    read_spef -corner $corner $views/karri_cmp_$corner.spef
  }
  set ::clock_tree_built 1
  cd $::env(PROJECT_DIR)
  source $::env(PROJECT_DIR)/flow/mode_sdc.tcl
  write_mode_sdc constraints/$view.sdc $views/sdc/karri_cmp_$view.sdc
  puts "Views: $view constraints written"
  exit
}

# Extract this corner as sign-off does
source $::env(PROJECT_DIR)/flow/extract.tcl
extract_corner $view $views/karri_cmp_$view.spef

# Read the functional constraints without the ports' driving cells. The timing
# model would otherwise count the clock driver into every arc.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
source constraints/func.sdc
set_propagated_clock [all_clocks]

# Write the timing model of this corner
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name karri_cmp_$view $views/karri_cmp_$view.lib
puts "Views: $view timing model written"
