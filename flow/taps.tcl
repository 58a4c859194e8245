set input $::env(BUILD_DIR)/power_grid.odb
source flow/open.tcl

# well taps in every row and end caps at both ends of each row
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $endcap_cell
global_connect

write_db $build/taps.odb
write_def $build/taps.def
