# Karri-CMP placement of the shared units

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# Move every cell of one unit by the same offset, so that the unit's centre
# lands on a point and its own arrangement is kept. Legalization follows.
proc move_unit {prefix x y} {
  set cells {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$::block getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} continue
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] cell_x cell_y
    set sum_x [expr {$sum_x + $cell_x}]
    set sum_y [expr {$sum_y + $cell_y}]
    lappend cells $inst
  }
  if {[llength $cells] == 0} {
    error "no cells under $prefix"
  }
  set dx [expr {round($x * $::dbu - $sum_x / [llength $cells])}]
  set dy [expr {round($y * $::dbu - $sum_y / [llength $cells])}]
  foreach inst $cells {
    lassign [$inst getLocation] cell_x cell_y
    $inst setLocation [expr {$cell_x + $dx}] [expr {$cell_y + $dy}]
  }
  puts [format "Unit placement: %d cells of %s moved by %.1f, %.1f um" [llength $cells] $prefix \
    [expr {$dx / double($::dbu)}] [expr {$dy / double($::dbu)}]]
}

# Find the gap between the upper banks: from the west bank's east edge to the
# east bank's west edge, across the upper row's depth
set upper {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  lappend upper [list [$inst getBBox] [[$inst getBBox] yMin]]
}
set upper [lrange [lsort -integer -decreasing -index 1 $upper] 0 1]
set boxes [lsort -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $upper]
set west [lindex $boxes 0 0]
set east [lindex $boxes 1 0]
set gap_x [expr {([$west xMax] + [$east xMin]) / 2.0 / $::dbu}]
set gap_y [expr {([$west yMin] + [$west yMax]) / 2.0 / $::dbu}]

# Rate control reads every lane's row events and bank fill and sends each
# lane its exponent. It sits on the bank block's centre line, in the gap
# between the upper banks, about half way between the lanes' front ends in
# the north band and their descriptor FIFOs beside the banks, so that no lane
# is more than half the block away.
move_unit rate_control_inst/ $gap_x $gap_y
