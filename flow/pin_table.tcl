# Karri-CMP pin table

# Write one row for every pin: its edge, layer, centre and place along the
# edge. North and south count from west to east, east and west from north to
# south. Supply straps lie over the whole block and count from west to east.
proc write_pin_table {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Find each pin's edge and centre
  set rows {}
  foreach bterm [$block getBTerms] {
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] == [$die yMax] && [$box yMin] > [$die yMin]} {
          set edge north
          set key $x
        } elseif {[$box yMin] == [$die yMin] && [$box yMax] < [$die yMax]} {
          set edge south
          set key $x
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
          set key [expr {-$y}]
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
          set key [expr {-$y}]
        } else {
          set edge area
          set key $x
        }
        lappend rows [list [$bterm getName] $direction $edge [[$box getTechLayer] getName] $x $y $key]
      }
    }
  }

  # Number the pins along each edge
  set handle [open $path w]
  puts $handle "pin,direction,edge,layer,x_um,y_um,order"
  set counts {}
  foreach edge {north west south east area} {
    set order 0
    foreach row [lsort -integer -index 6 [lsearch -all -inline -index 2 $rows $edge]] {
      lassign $row name direction - layer x y
      incr order
      puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $order]
    }
    if {$order} {
      lappend counts "$order $edge"
    }
  }
  close $handle
  puts "Pin table: [join $counts {, }] in $path"
}
