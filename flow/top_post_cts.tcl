source [file join [file dirname [info script]] top_settings.tcl]

# the constraints again, now with propagated clocks and port budgets that
# count from the registers' mean arrival
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/clock_tree.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [format "before repair: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair at SS and FF on the built tree. Setup repair swaps no pins and
# rebuilds no logic, so that the top keeps release 1.2's logic.
repair_design -case_ports -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
hold_repair {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [format "after repair: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $build/post_cts.odb
write_def $build/post_cts.def
