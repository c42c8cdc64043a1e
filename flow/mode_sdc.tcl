# Karri-CMP standalone mode constraints

# Return the session's constraints as write_sdc gives them, one statement a item
proc sdc_statements {} {
  set scratch [file join $::env(TMPDIR) karri_cmp_[pid].sdc]
  write_sdc -no_timestamp $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  file delete $scratch
  set statements {}
  set statement ""
  foreach line [split $text "\n"] {
    if {$statement eq "" && ([string match "#*" $line] || [string trim $line] eq ""
                             || [string match "current_design *" $line])} continue
    append statement $line
    if {[string index $line end] eq "\\"} {
      append statement "\n"
      continue
    }
    lappend statements $statement
    set statement ""
  }
  return $statements
}

# Run one file of constraints a command at a time. After each command the new
# statements go under the comments that stand above it in the source, so the
# written file keeps every reason beside the constraint that it explains.
proc trace_sdc_file {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  # Leave out the file's title
  while {[llength $lines] && [string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }

  set command ""
  set fresh 1
  foreach line $lines {
    if {$command eq ""} {
      if {[string trim $line] eq ""} {
        set fresh 1
        continue
      }
      if {[string match "#*" [string trimleft $line]]} {
        if {$fresh} {
          lappend ::sdc_trace(pending) {}
          set fresh 0
        }
        set last [lindex $::sdc_trace(pending) end]
        lset ::sdc_trace(pending) end [lappend last $line]
        continue
      }
    }
    append command $line "\n"
    if {![info complete $command]} continue
    set fresh 1

    # Follow the project's own files, and run any other command as it stands
    if {[regexp {^\s*source\s+(\S+)\s*$} $command -> file] && [file pathtype $file] eq "relative"} {
      trace_sdc_file $file
    } else {
      uplevel #0 $command
      set now [sdc_statements]
      set added {}
      foreach statement $now {
        if {![dict exists $::sdc_trace(seen) $statement]} {
          lappend added $statement
          dict set ::sdc_trace(seen) $statement 1
        }
      }
      if {[llength $added]} {
        lappend ::sdc_trace(blocks) [list $::sdc_trace(pending) $added]
        set ::sdc_trace(pending) {}
      }
    }
    set command ""
  }
}

# Write one mode's constraints as they resolve on the loaded database
proc write_mode_sdc {mode_sdc path} {
  array set ::sdc_trace {pending {} blocks {} seen {}}
  set before [sdc_statements]
  foreach statement $before {
    dict set ::sdc_trace(seen) $statement 1
  }
  if {[llength $before]} {
    lappend ::sdc_trace(blocks) [list {} $before]
  }
  trace_sdc_file $mode_sdc

  # Measure the worst slack at each corner for the file's header
  set figures {}
  foreach corner {slow fast} {
    foreach {delay name} {max setup min hold} {
      set worst ""
      foreach timing_path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $timing_path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend figures [format "%s %.3f ns at %s" $name $worst $corner]
    }
  }

  # Keep the statements that the last state still holds, in source order
  set final {}
  foreach statement [sdc_statements] {
    dict set final $statement 1
  }
  set handle [open $path w]
  set mode [file rootname [file tail $mode_sdc]]
  puts $handle "# Karri-CMP $mode mode, resolved on the routed database"
  puts $handle ""
  puts $handle "# Written by flow/views.tcl (make views) from $mode_sdc and the files it"
  puts $handle "# reads, on the routed database"
  puts $handle "#   $::env(VIEW_SOURCE)/6_final.odb"
  puts $handle "# with both corners' parasitics. Every clock is propagated. Port budgets"
  puts $handle "# count from the mean clock arrival at the registers: each -reference_pin"
  puts $handle "# names the register clock pin nearest that mean at both corners."
  puts $handle "# Worst slack in the writing session:"
  foreach figure $figures {
    puts $handle "#   $figure"
  }
  puts $handle ""

  # Carry the comments of a command whose statements a later one replaced
  set written 0
  set pending {}
  foreach block $::sdc_trace(blocks) {
    lassign $block comments statements
    lappend pending {*}$comments
    set kept {}
    foreach statement $statements {
      if {[dict exists $final $statement]} {
        lappend kept $statement
        dict unset final $statement
      }
    }
    if {![llength $kept]} continue
    foreach comment $pending {
      puts $handle [join $comment "\n"]
      if {$comment ne [lindex $pending end]} {
        puts $handle ""
      }
    }
    set pending {}
    puts $handle [join $kept "\n"]
    puts $handle ""
    incr written [llength $kept]
  }
  close $handle

  # A statement that no command of the source made would mean a lost reason
  if {[dict size $final]} {
    error "write_mode_sdc: [dict size $final] statements came from no command of $mode_sdc"
  }
  puts "Views: $written statements in $path, [join $figures {, }]"
}
