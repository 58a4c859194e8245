set input $::env(BUILD_DIR)/taps.odb
source flow/open.tcl
source flow/spare_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]

# a grid of groups over the core, so that no cell is far from one
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set group 0
set cells {}
for {set row 0} {$row < $spare_grid_rows} {incr row} {
  for {set column 0} {$column < $spare_grid_columns} {incr column} {
    set x [expr {double([$core xMin]) / $dbu + ($column + 0.5) * $width / $spare_grid_columns}]
    set y [expr {double([$core yMin]) / $dbu + ($row + 0.5) * $height / $spare_grid_rows}]
    lappend cells {*}[add_spare_group $block [$block getRows] $group $x $y $spare_halves $spare_tie $clock_net]
    incr group
  }
}
odb::dbIntProperty_create $block spare_cells [llength $cells]
global_connect
puts "spares: $group groups, [llength $cells] cells"

write_db $build/spares.odb
write_def $build/spares.def
