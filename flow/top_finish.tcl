source [file join [file dirname [info script]] top_settings.tcl]

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/eco.odb
read_constraints

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
