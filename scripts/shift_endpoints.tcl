# setup endpoints of one mode at SS, in plain OpenSTA with the kit's Liberty
# and the timing models of any hardened blocks
foreach lib $::env(ENDPOINT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ENDPOINT_NETLIST)
link_design $::env(ENDPOINT_MODULE)

# A cell that no Liberty file holds is linked as an empty box, which would
# drop its paths from both modes alike. Only the pinless tap cells may be.
foreach instance [get_cells *] {
  if {[$instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]]} {
    error "shift endpoints: [get_full_name $instance] ([get_property $instance ref_name]) has no timing model"
  }
}

read_spef $::env(ENDPOINT_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(ENDPOINT_SDC) {
  read_sdc $sdc
}

# A pin ends one path in each group that reaches it (its clock's, and at the
# top also the bounded crossings' and resets'), so it is written once, as
# captured on the falling edge if any of its paths is.
set captures {}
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
  if {![dict exists $captures $pin] || $capture eq "fall" || [dict get $captures $pin] eq "none"} {
    dict set captures $pin $capture
  }
}

set report [open $::env(ENDPOINT_REPORT) w]
dict for {pin capture} $captures {
  puts $report "endpoint $pin $capture"
}
puts $report "endpoints [dict size $captures]"
close $report
