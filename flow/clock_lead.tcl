# Karri-CMP SRAM clock lead

# Return the latest arrival of a rising clock at a pin, in ns, at one corner
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> name] || $name ne $corner} continue
    set arrival [$path arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [expr {$latest * 1e9}]
}

# Return the clock pins of the registers that reach a macro pin through
# buffers and delay cells only (the repair's hold cells)
proc neighbour_clock_pins {pin} {
  set found {}
  set direction [get_property $pin direction]
  set pins [list $pin]
  for {set level 0} {$level < 30 && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set side [expr {$direction eq "input" ? "output" : "input"}]
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == $side"] {
        set cell [get_cells -of_objects $other]
        set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $clock]} {
          lappend found {*}$clock
        } elseif {[string match {sg13g2_buf_*} [get_property $cell ref_name]] ||
                  [string match {sg13g2_dlygate*} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == $direction"]
        }
      }
    }
    set pins $next
  }
  return $found
}

# Report, for each SRAM, its clock arrival and the earliest register that
# launches into it or captures from it. The lead is the difference.
proc report_sram_clock_lead {} {
  sta::worst_slack_cmd max
  set worst {}
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set clock_pins {}
    foreach pin [get_pins -of_objects $macro] {
      if {[string match *CLK [get_property $pin lib_pin_name]]} continue
      lappend clock_pins {*}[neighbour_clock_pins $pin]
    }
    set clock_pins [lsort -unique $clock_pins]
    set line [format "%-45s %3d registers" [get_full_name $macro] [llength $clock_pins]]
    foreach corner {slow fast} {
      set macro_arrival 0.0
      foreach name {A_CLK B_CLK} {
        set pin [get_pins -of_objects $macro -filter "lib_pin_name == $name"]
        set macro_arrival [expr {max($macro_arrival, [clock_arrival $pin $corner])}]
      }
      set earliest ""
      foreach pin $clock_pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
          set earliest $arrival
        }
      }
      set lead [expr {$earliest - $macro_arrival}]
      append line [format "  %s clock %.3f registers from %.3f lead %.3f" $corner $macro_arrival $earliest $lead]
      if {![dict exists $worst $corner] || $lead < [dict get $worst $corner]} {
        dict set worst $corner $lead
      }
    }
    puts "SRAM clock lead: $line"
  }
  dict for {corner lead} $worst {
    puts [format "SRAM clock lead: least at %s %.3f ns" $corner $lead]
  }
}

# Report the registers' clock latency at one corner: least, median, most.
# The registers of one clock port are counted (clock_port_of, in
# flow/clock_balance.tcl).
proc report_register_latency {corner {clock_port clk}} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[clock_port_of [$iterm getNet]] ne $clock_port} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "Register latency: %s %s %d registers least %.3f median %.3f most %.3f ns" $clock_port $corner $count \
    [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]
}
