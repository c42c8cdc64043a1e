# Karri-CMP timing of the final database by corner

# Read each corner's own parasitics: the stock report reads one SPEF for both
source $::env(PROJECT_DIR)/flow/extract.tcl
source $::env(PROJECT_DIR)/flow/clock_lead.tcl
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
extract_corner slow $::env(RESULTS_DIR)/6_final_slow.spef
extract_corner fast $::env(RESULTS_DIR)/6_final_fast.spef

# Report slack, electrical limits and the SRAM clock lead
proc worst_slack_at {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach corner {slow fast} {
  puts [format "Final %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack_at $corner max] [worst_slack_at $corner min]]
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_sram_clock_lead
report_register_latency slow
report_register_latency fast
