source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] .. scripts eco_steps.tcl]

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/route.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# the routed database stays as it is, and a failed run leaves no copy
set eco_db $build/eco.odb
set eco_report $build/reports/eco.txt
set markers_report $build/reports/eco_drc.rpt
set congestion $build/reports/eco_congestion.rpt
file delete $eco_db $build/eco.def $eco_report $markers_report $congestion

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
  -output_drc $markers_report -verbose 1]

# Each repair runs only where its check misses. On the extracted wires slew
# and load are no longer estimates, so design repair runs only where a limit
# is broken: with the 10% margin it buffered about 80 channel nets at the top,
# whose routes came out longer than estimated, and cost 25 ps of setup.
proc repair {figures} {
  global setup_margin hold_margin

  # Buffers of the scan trees first, sized up with their constants lifted.
  # Design repair then runs only for the misses that remain, since it also
  # buffers every net into or over the tiles.
  if {[lifted_violations]} {
    upsize_scan_tree_drivers $::build/reports/eco_scan_trees.rpt 0
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count] > 0} {
    repair_design -case_ports
  }
  if {[dict get $figures setup_slow] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  if {min([dict get $figures hold_slow], [dict get $figures hold_fast]) < $hold_margin} {
    hold_repair {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin}
  }

  # hold buffers can load a scan tree again
  if {[lifted_violations]} {
    upsize_scan_tree_drivers $::build/reports/eco_scan_trees.rpt
  }
}

set eco_case_ports {scan_en scan_mode}

set before [layout_state]
set timing_before [extracted_timing $build/eco.spef]
puts [timing_line before $timing_before]

# The column's tree against the tiles' registers once more, on the
# extracted wires, where the column ended up to 15 ps from where the clock
# tree stage put it on estimates. Every stage of the chain is chosen anew,
# and a stage is added or removed only where the chain's range falls short.
# The new cells are placed and their nets routed with the repairs.
global_route -start_incremental
source [file join [file dirname [info script]] top_clock_balance.tcl]
set block [ord::get_db_block]
set column_offset [balance]
set column_head {}
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![string match tile_clock_* [[$iterm getInst] getName]]} {
    lappend column_head [$iterm getInst]
  }
}
if {[llength $column_head] != 1} {
  error "eco: the $clock_port net drives [llength $column_head] cells beside the trunk, not the head of the column's tree"
}
set column_head [lindex $column_head 0]
set column_delays [lindex [column_chain $column_head column_clock_delay] 0]
if {abs($column_offset) > $clock_column_tolerance} {
  set column_delays [match_column $column_head column_clock_delay {}]
  foreach inst $column_delays {
    $inst setPlacementStatus PLACED
  }
}
lassign [column_window] column_earliest column_latest
lassign [tile_window] tile_earliest tile_latest
puts [format "eco clock: the column's centre less the tiles' centre %.1f ps before and %.1f ps after, %d delay stages (%s), column %.1f to %.1f ps, tiles %.1f to %.1f ps" \
  $column_offset [balance] [llength $column_delays] [join [lmap inst $column_delays {[$inst getMaster] getName}]] \
  $column_earliest $column_latest $tile_earliest $tile_latest]

# edits of a later change, then repair on the extracted wires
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
