set input $::env(BUILD_DIR)/eco.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
