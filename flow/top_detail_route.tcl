source [file join [file dirname [info script]] top_settings.tcl]

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/global_route.odb
read_constraints
source $platform_dir/setRC.tcl

set markers_report $build/reports/route_drc.rpt
file delete $markers_report

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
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
