source [file join [file dirname [info script]] top_settings.tcl]

read_libraries
read_db $build/spares.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Cells that the placer drew west of the column go to the column's west edge
# at their height, since legalising puts them in the strip otherwise. In the
# strip a register took a light branch of the column's tree into the central
# channel, which arrived 12 ps early and set the block's skew, and a gate of
# the configuration bus's read multiplexer split its path, which then crossed
# the 130 um between strip and column four times.
set block [ord::get_db_block]
set column_left {}
foreach row [$block getRows] {
  if {![string match STRIP_* [$row getName]]} {
    set x [um [[$row getBBox] xMin]]
    set column_left [expr {$column_left eq "" ? $x : min($column_left, $x)}]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[um $x] < $column_left} {
    $inst setLocation [dbu [expr {$column_left + 1.0}]] $y
    incr moved
  }
}
puts "global place: $moved cells moved into the column"

write_db $build/global_place.odb
write_def $build/global_place.def
