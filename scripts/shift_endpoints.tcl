# setup endpoints of one mode at SS, in plain OpenSTA with the kit's Liberty
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ENDPOINT_NETLIST)
link_design $::env(ENDPOINT_MODULE)
read_spef $::env(ENDPOINT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)

set report [open $::env(ENDPOINT_REPORT) w]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path_end endpoint]]
  set edge [$path_end target_clk_edge]
  if {$edge eq "NULL"} {
    set capture none
  } elseif {[$edge transition] eq "^"} {
    set capture rise
  } else {
    set capture fall
  }
  puts $report "endpoint $pin $capture"
  incr count
}
puts $report "endpoints $count"
close $report
