source [file join [file dirname [info script]] top_settings.tcl]

read_libraries
read_db $build/spares.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $build/global_place.odb
write_def $build/global_place.def
