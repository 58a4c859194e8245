set input $::env(BUILD_DIR)/global_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set markers_report $build/reports/route_drc.rpt
file delete $markers_report

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -or_seed $route_seed \
  -output_drc $markers_report -verbose 1

# the router's markers and the antenna rules, which must both be clean
if {![file exists $markers_report]} {
  error "the router wrote no report of its markers"
}
set markers 0
set report [open $markers_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "routing: $markers markers"
set antennas [check_antennas -report_file $build/reports/antenna.rpt]
puts "routing: $antennas antenna violations"

write_db $build/route.odb
write_def $build/route.def

if {$markers || $antennas} {
  error "routing left $markers markers and $antennas antenna violations"
}
