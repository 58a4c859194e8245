set input $::env(BUILD_DIR)/clock_tree.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [format "before repair: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# repair at SS and FF on the built tree
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin
hold_repair {repair_timing -hold -hold_margin $hold_margin}

# the functional constraints hold the scan enable at 0, so the timer sees no
# slew on its tree and setup repair shrinks it (an INVx1 came to drive 11
# inverters, 323 ps at SS against a limit of 320). the tree is repaired last,
# with the constant lifted.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
set_case_analysis 0 [get_ports $scan_enable]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [format "after repair: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $build/post_cts.odb
write_def $build/post_cts.def
