set input $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
foreach file [list $input $parasitics] {
  if {![file readable $file]} {
    error "routed timing: cannot read $file"
  }
}
set corners [list $corner]
set ::clock_tree_built 1
source flow/open.tcl
read_spef -corner $corner $parasitics

# setup and hold on the extracted wires, with the port drivers
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "routed timing: no path is timed"
  }
}
set late [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
set early [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]

set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner"
puts $report [format "setup_wns_ps %.1f" $setup]
puts $report [format "setup_tns_ps %.1f" $setup_total]
puts $report [format "setup_failing_endpoints %d" $late]
puts $report [format "hold_wns_ps %.1f" $hold]
puts $report [format "hold_tns_ps %.1f" $hold_total]
puts $report [format "hold_failing_endpoints %d" $early]
foreach {side label} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    puts $report [format "%s_path %.1f %s %s" $label [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $report
report_checks -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file rootname $::env(CHECK_REPORT)]_paths.txt
