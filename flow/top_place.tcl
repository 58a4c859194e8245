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

# scan_en and scan_mode are held by case analysis, so they get no port
# buffer, and nothing repairs them after global routing. For each, a buffer
# at its pin drives the column's loads and a repeater at the column's west
# edge, which drives one in the strip at the middle channel for the eight
# tiles' pins.
set block [ord::get_db_block]
set core_right [um [[$block getCoreArea] xMax]]
lassign [strip_span] strip_left strip_right
set column_left [tcl::mathfunc::min {*}[lmap row [$block getRows] {
  expr {[string match STRIP_* [$row getName]] ? 1e9 : [um [[$row getBBox] xMin]]}}]]
# The strip's middle holds the clock trunk's root, so the repeaters stand
# apart from it, one row group above and one below.
set middle [expr {[um [[$block getDieArea] yMax]] / 2.0}]
set strip_offset [dict create]
foreach port {scan_en scan_mode} sign {1 -1} {
  set y [um [lindex [[$block findBTerm $port] getFirstPinLocation] 2]]
  dict set strip_offset $port [expr {$middle + $sign * $test_strip_offset - $y}]
}
foreach port {scan_en scan_mode} {

  # the tiles' pins come off any buffer that placement gave them
  set y [um [lindex [[$block findBTerm $port] getFirstPinLocation] 2]]
  insert_buffer -buffer_cell $test_port_buffer -net [get_nets $port] -location [list [expr {$core_right - 2.0}] $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port_net
  set tile_pins {}
  foreach tile [tile_instances] {
    set iterm [$tile findITerm $port]
    $iterm disconnect
    $iterm connect [[$block findBTerm $port] getNet]
    lappend tile_pins [get_pins [$tile getName]/$port]
  }
  set strip [insert_buffer -buffer_cell $strip_repeater -load_pins $tile_pins \
    -location [list [expr {($strip_left + $strip_right) / 2.0 - 1.0}] [expr {$y + [dict get $strip_offset $port]}]] \
    -buffer_name ${port}_strip -net_name ${port}_strip_net]
  insert_buffer -buffer_cell $channel_repeater -load_pins [get_pins [get_full_name $strip]/A] \
    -location [list [expr {$column_left + 1.0}] $y] -buffer_name ${port}_column -net_name ${port}_column_net
}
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
