# Karri-CMP rebuffer chains

# Return the buffers that the setup repair strung into chains of at least
# min_length single-fanout stages. T1 of release 1.3 left 25 of them in a row
# on one lane's residual path, which no later repair pass took out again.
proc rebuffer_chain_cells {min_length} {
  set block [ord::get_db_block]
  set chained {}
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *rebuffer* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set sinks {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lappend sinks [$sink getInst]
        }
      }
      if {[llength $sinks] != 1} continue
      set sink [lindex $sinks 0]
      if {[string match *rebuffer* [$sink getName]] && [string match sg13g2_buf_* [[$sink getMaster] getName]]} {
        dict set next $name [$sink getName]
        dict set has_previous [$sink getName] 1
      }
    }
    dict set next $name [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
  }

  # Walk each chain from its first buffer
  dict for {name successor} $next {
    if {[dict exists $has_previous $name]} continue
    set chain [list $name]
    while {$successor ne ""} {
      lappend chain $successor
      set successor [dict get $next $successor]
    }
    if {[llength $chain] >= $min_length} {
      puts "Rebuffer chain of [llength $chain] cells from $name"
      lappend chained {*}$chain
    }
  }
  return $chained
}

# Remove the chains and return how many cells went. remove_buffers with no
# cells strips every buffer, the clock tree's too, so it gets the cells found
# one by one, and the flow stops if any other instance goes with them.
proc remove_rebuffer_chains {min_length} {
  set cells {}
  foreach name [rebuffer_chain_cells $min_length] {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "Rebuffer chains: no single cell named $name"
    }
    lappend cells $cell
  }
  if {[llength $cells] == 0} {
    puts "Rebuffer chains: none of $min_length cells or more"
    return 0
  }
  set before [llength [[ord::get_db_block] getInsts]]
  remove_buffers {*}$cells
  set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
  if {$removed != [llength $cells]} {
    error "Rebuffer chains: $removed instances removed for [llength $cells] chained cells"
  }
  puts "Rebuffer chains: removed $removed cells"
  return $removed
}
