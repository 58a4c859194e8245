source [file join [file dirname [info script]] top_settings.tcl]

read_libraries
read_db $build/scan_stitch.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Port buffers, then slew, load and fan-out repair. The scan enable is held
# by case analysis in every mode, so its net is repaired only on request,
# which gives it a buffer tree.
buffer_ports -inputs -outputs -buffer_cell $place_buffer
repair_design -case_ports -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# cells in the strip keep their places from here on
lassign [strip_span] strip_left strip_right
set strip_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set x [um [[$inst getBBox] xMin]]
  if {$x >= $strip_left && $x < $strip_right && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr strip_cells
  }
}
puts "place: $strip_cells cells fixed in the strip"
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
