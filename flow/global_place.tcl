set input $::env(BUILD_DIR)/spares.odb
source flow/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $build/global_place.odb
write_def $build/global_place.def
