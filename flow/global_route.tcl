set input $::env(BUILD_DIR)/post_cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# global routing stops with an error where overflow remains
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "global routes: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# repair on the routes, which are then updated where cells changed
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
puts [format "after repair: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $build/global_route.odb
write_def $build/global_route.def
