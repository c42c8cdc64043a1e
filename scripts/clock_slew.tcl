# Karri-CMP clock path slew against the SDC's clock path limit
#
# constraints/common.sdc sets 'set_max_transition -clock_path' on every clock.
# The timer of this machine's OpenROAD keeps that limit but applies it to no
# pin: with the limit set to 0.01 ns on the v13 clock tree database,
# report_check_types -max_slew still held clkbuf_r_1000/A (0.369 ns on the
# placement estimate) to the design's 0.8 ns and counted the same 117
# violations. Sign-off's electrical check passed on the v13 database with
# 50 clock pins over the limit at slow (runs/clock_slew.rst). This check
# holds every pin of the clock network to the SDC's clock path limit itself.
#
# One mode and one corner a session, as sign-off reads them: the final
# database, the corner's Liberty, the corner's extracted wires, and the
# mode's SDC read from the project's root after the tree is built.
# openroad passes no arguments to a script, so the inputs come from the
# environment: CLOCK_SLEW_ODB, CLOCK_SLEW_SPEF, CLOCK_SLEW_LIBS (a list),
# CLOCK_SLEW_SDC, CLOCK_SLEW_MODE, CLOCK_SLEW_CORNER, and CLOCK_SLEW_OUT, a
# CSV of every pin over the limit. CLOCK_SLEW_SWAP names an instance, or
# port:NAME for the buffer that a port drives, whose master is swapped to
# CLOCK_SLEW_SWAP_MASTER before timing (the check's bad input, make
# clock-slew-fault); the database file is not written.
# The last line is PASS, FAIL or ERROR; the exit status is 0 on PASS only.

proc finish {verdict message} {
  puts "$verdict  clock slew $::env(CLOCK_SLEW_MODE) $::env(CLOCK_SLEW_CORNER): $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {
  foreach name {CLOCK_SLEW_ODB CLOCK_SLEW_SPEF CLOCK_SLEW_LIBS CLOCK_SLEW_SDC CLOCK_SLEW_MODE CLOCK_SLEW_CORNER CLOCK_SLEW_OUT PROJECT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach file [concat [list $::env(CLOCK_SLEW_ODB) $::env(CLOCK_SLEW_SPEF)] $::env(CLOCK_SLEW_LIBS)] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }

  # Record the clock path limit as the SDC sets it, and pass the command on.
  # The SDC may reach the command in the timer's namespace or the global one.
  rename ::sta::set_max_transition ::sta::karri_set_max_transition
  catch {rename ::set_max_transition {}}
  set ::clock_path_limits {}
  proc ::sta::set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
      set value ""
      foreach arg $args {
        if {[string is double -strict $arg]} {
          set value $arg
          break
        }
      }
      if {$value eq ""} {
        error "set_max_transition -clock_path without a value: $args"
      }
      set clocks {}
      foreach clock [lindex $args end] {
        lappend clocks [get_name $clock]
      }
      lappend ::clock_path_limits [list $value [lsort $clocks]]
    }
    uplevel 1 [list ::sta::karri_set_max_transition {*}$args]
  }
  proc ::set_max_transition {args} {
    uplevel 1 [list ::sta::set_max_transition {*}$args]
  }

  foreach lib $::env(CLOCK_SLEW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_SLEW_ODB)
  if {[info exists ::env(CLOCK_SLEW_SWAP)] && $::env(CLOCK_SLEW_SWAP) ne ""} {
    set swap $::env(CLOCK_SLEW_SWAP)
    set inst "NULL"
    if {[regexp {^port:(.+)$} $swap -> port]} {
      # The buffer that the port drives
      set bterm [[ord::get_db_block] findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port $port"
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set inst [$iterm getInst]
          set ::env(CLOCK_SLEW_SWAP) [$inst getName]
          break
        }
      }
    } else {
      set inst [[ord::get_db_block] findInst $swap]
    }
    if {$inst eq "NULL"} {
      error "no instance $::env(CLOCK_SLEW_SWAP) to swap"
    }
    set master [[ord::get_db] findMaster $::env(CLOCK_SLEW_SWAP_MASTER)]
    if {$master eq "NULL"} {
      error "no master $::env(CLOCK_SLEW_SWAP_MASTER)"
    }
    $inst swapMaster $master
    puts "Bad input: $::env(CLOCK_SLEW_SWAP) is now $::env(CLOCK_SLEW_SWAP_MASTER)"
  }
  read_spef $::env(CLOCK_SLEW_SPEF)
  set ::clock_tree_built 1
  cd $::env(PROJECT_DIR)
  read_sdc $::env(CLOCK_SLEW_SDC)

  # One limit for every clock: the SDC sets it on all_clocks
  if {[llength $::clock_path_limits] == 0} {
    error "the SDC sets no clock path slew limit"
  }
  set all [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set limit ""
  foreach entry $::clock_path_limits {
    lassign $entry value clocks
    if {$clocks ne $all} {
      error "a clock path limit on some clocks only ($clocks); this check handles one limit on all clocks"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }

  # Every pin of the clock network, instance pins and the clock ports
  set checked 0
  set worst 0.0
  set over {}
  foreach net [sta::find_all_clk_nets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "the timer has no pin $name"
      }
      if {[sta::is_clock $pin]} {
        lappend pins [list $name $pin [[[$iterm getInst] getMaster] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName] [get_ports [$bterm getName]] port]
    }
    foreach entry $pins {
      lassign $entry name pin cell
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "no slew at $name"
      }
      incr checked
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        lappend over [list $name $slew $cell [$net getName]]
      }
    }
  }

  # A clock network without its registers means the clocks were not traced
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || $checked < $registers} {
    error "$checked clock pins checked against $registers registers: the clock network was not traced"
  }

  set file [open $::env(CLOCK_SLEW_OUT) w]
  puts $file "pin,slew_ns,limit_ns,cell,net"
  set over [lsort -real -decreasing -index 1 $over]
  foreach entry $over {
    lassign $entry name slew cell net
    puts $file [format "%s,%.4f,%.4f,%s,%s" $name $slew $limit $cell $net]
  }
  close $file
} message]} {
  finish ERROR $message
}

if {[llength $over] == 0} {
  finish PASS [format "%d clock pins, none over %.3f ns; worst %.4f ns" $checked $limit $worst]
}
set worst {}
foreach entry [lrange $over 0 1] {
  lappend worst [format "%s %.4f ns" [lindex $entry 0] [lindex $entry 1]]
}
set diodes 0
foreach entry $over {
  if {[lindex $entry 2] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
finish FAIL [format "%d of %d clock pins over %.3f ns (%d of them antenna diode inputs); worst %s" \
  [llength $over] $checked $limit $diodes [join $worst ", "]]
