set input $::env(BUILD_DIR)/post_cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# global routing ends without an error where gcell edges stay over their
# adjusted capacity but have tracks free, and lists them in its congestion
# report. any entry there stops the stage.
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

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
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
# Design and hold repair wait for the extracted wires of the ECO stage: on
# these estimates they added about 430 cells that the extraction did not need.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin

# the functional constraints hold the scan enable at 0, so the timer sees no
# slew on its tree and setup repair shrinks it (an INVx1 came to drive 11
# inverters, 323 ps at SS against a limit of 320). the tree is repaired last,
# with the constant lifted.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
set_case_analysis 0 [get_ports $scan_enable]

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

write_db $build/global_route.odb
write_def $build/global_route.def
