set input $::env(BUILD_DIR)/placed.odb
set corners {slow fast}
source flow/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the platform prices clock wire at 51 ohm/um, near M3's, while the trunks
# run on M5 at 19 ohm/um. the stock value would have the builder buffer the
# tree deeper than its wires need.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
source flow/scan_restitch.tcl
detailed_placement
check_placement -verbose

write_db $build/clock_tree.odb
write_def $build/clock_tree.def
