set input $::env(BUILD_DIR)/scan_stitch.odb
source flow/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# port buffers, then slew, load and fan-out repair of the stitched netlist
buffer_ports -inputs -outputs
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/placed.odb
write_def $build/placed.def
