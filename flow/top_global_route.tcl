source [file join [file dirname [info script]] top_settings.tcl]

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/post_cts.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Global routing can end without an error while gcell edges stay over their
# adjusted capacity, and then lists them in its congestion report. Any entry
# there stops the stage.
proc congested_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
set congestion $build/reports/congestion.rpt
set repair_congestion $build/reports/congestion_repair.rpt
file delete $congestion $repair_congestion

# signals and clocks on M2 to M7, M8 and M9 carry the supply alone
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $congestion -verbose
set overflow [congested_edges $congestion]
puts "global routes: $overflow congested gcell edges"
if {$overflow} {
  error "global routing left $overflow congested gcell edges, listed in $congestion"
}

estimate_parasitics -global_routing
puts [format "global routes: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Setup repair on the routes, which are then updated where cells changed.
# No design repair and no hold repair here. On these routes design repair
# buffered about 3,700 nets, most of them only for a sharper edge into or
# over the tiles than any limit asks, and hold repair padded some 280 paths
# out of the tiles that the extracted wires leave over 40 ps clear of the
# margin. The ECO stage repairs what the extracted wires miss.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $repair_congestion
set overflow [congested_edges $repair_congestion]
puts "after repair: $overflow congested gcell edges"
if {$overflow} {
  error "global routing after repair left $overflow congested gcell edges, listed in $repair_congestion"
}

estimate_parasitics -global_routing
puts [format "after repair: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/global_route_paths.txt

write_db $build/global_route.odb
write_def $build/global_route.def
