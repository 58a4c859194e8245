set input $::env(BUILD_DIR)/route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source scripts/eco_steps.tcl

# the routed database stays as it is, and a failed run leaves no copy
set eco_db $build/eco.odb
set eco_report $build/reports/eco.txt
set markers_report $build/reports/eco_drc.rpt
set congestion $build/reports/eco_congestion.rpt
file delete $eco_db $build/eco.def $eco_report $markers_report $congestion

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -or_seed $route_seed -output_drc $markers_report -verbose 1]

# Each repair runs only where its check misses. On the extracted wires slew
# and load are no longer estimates, so design repair runs only where a limit
# is broken: with the 10% margin it buffered about 80 channel nets at the top,
# whose routes came out longer than estimated, and cost 25 ps of setup.
proc repair {figures} {
  global setup_margin hold_margin
  if {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0} {
    repair_design
  }
  if {[dict get $figures setup_slow] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {min([dict get $figures hold_slow], [dict get $figures hold_fast]) < $hold_margin} {
    hold_repair {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin}
  }

  # the scan trees, with their constants lifted
  if {[lifted_violations]} {
    upsize_scan_tree_drivers $::build/reports/eco_scan_trees.rpt
  }
}

set eco_case_ports [list $scan_enable]

set before [layout_state]
set timing_before [extracted_timing $build/eco.spef]
puts [timing_line before $timing_before]

# edits of a later change, then repair on the extracted wires
global_route -start_incremental
set change $::env(ECO_CHANGE)
if {$change ne ""} {
  if {![file readable $change]} {
    error "eco: cannot read the change script $change"
  }
  source $change
}
repair $timing_before
set repaired [layout_state]
set changes [instance_changes $before $repaired]
set touched [touched_nets $before $repaired $changes]

if {![llength [concat [dict get $changes added] [dict get $changes resized] [dict get $changes removed] $touched]]} {
  puts "eco: nothing to repair"
  write_eco_report $eco_report "eco: nothing to repair" $change $timing_before $timing_before $changes {} \
    "routing: not run"
} else {
  set touched [place_and_route $before $route_args $congestion]
  set timing_after [extracted_timing $build/eco.spef]
  puts [timing_line "after round 1" $timing_after]

  # Wires of new cells can come out longer than repair estimated them, so
  # while a check still fails the repair runs again on the new extraction.
  set eco_rounds 3
  for {set round 2} {$round <= $eco_rounds && [timing_fails $timing_after]} {incr round} {
    set start [layout_state]
    global_route -start_incremental
    repair $timing_after
    lappend touched {*}[place_and_route $start $route_args $congestion]
    set timing_after [extracted_timing $build/eco.spef]
    puts [timing_line "after round $round" $timing_after]
  }

  if {![file exists $markers_report]} {
    error "eco: the router wrote no report of its markers"
  }
  set markers [violation_count $markers_report]
  set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
  set routing "routing: $markers markers, $antennas antenna violations"
  puts "eco $routing"

  set after [layout_state]
  set changes [instance_changes $before $after]
  set rerouted [changed_wires $before $after $touched]
  set summary [format "eco: %d instances added, %d resized, %d removed, %d nets rerouted" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes removed]] \
    [llength $rerouted]]
  puts $summary
  write_eco_report $eco_report $summary $change $timing_before $timing_after $changes $rerouted $routing

  if {$markers || $antennas} {
    error "eco: routing left $markers markers and $antennas antenna violations"
  }
  set losses [timing_losses $timing_before $timing_after]
  if {[llength $losses]} {
    error "eco: the repaired layout times worse than the routed one: [join $losses {, }]"
  }
}

write_db $eco_db
write_def $build/eco.def
