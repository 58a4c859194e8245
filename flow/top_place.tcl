source [file join [file dirname [info script]] top_settings.tcl]

read_libraries
read_db $build/power_grid.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/placed.odb
write_def $build/placed.def

# setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/reports/place_paths.txt

set worst [worst_slack -max]
set total [total_negative_slack -max]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
set report [open $build/reports/place_timing.txt w]
puts $report [format "worst_slack_ps %.1f" $worst]
puts $report [format "tns_ps %.1f" $total]
puts $report [format "failing_endpoints %d" $failing]
foreach end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  puts $report [format "path %.1f %s %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# channel paths
set tile_cells [get_cells -filter "ref_name == $tile_master" *]
set tile_inputs [get_pins -of_objects $tile_cells -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tile_cells -filter "direction == output"]
foreach {label option pins} [list into_tiles -to $tile_inputs from_tiles -through $tile_outputs] {
  foreach end [find_timing_paths -path_delay max $option $pins -group_path_count 1] {
    puts $report [format "%s %.1f %s %s" $label [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $report
