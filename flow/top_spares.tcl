source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

read_libraries
read_db $build/power_grid.odb
read_constraints

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# rows of the column and of the strip
set column_rows {}
set strip_rows {}
foreach row [$block getRows] {
  if {[string match STRIP_* [$row getName]]} {
    lappend strip_rows $row
  } else {
    lappend column_rows $row
  }
}
proc span {rows} {
  set box [[lindex $rows 0] getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set bottom [$box yMin]
  set top [$box yMax]
  foreach row $rows {
    set box [$row getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  return [list [um $left] [um $bottom] [um $right] [um $top]]
}

# a grid over the column, and a line of groups down the strip between the
# heights of the tiles' clock and scan repeaters
set group 0
set cells {}
lassign [span $column_rows] left bottom right top
for {set row 0} {$row < $spare_column_rows} {incr row} {
  for {set column 0} {$column < $spare_column_columns} {incr column} {
    set x [expr {$left + ($column + 0.5) * ($right - $left) / $spare_column_columns}]
    set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $spare_column_rows}]
    lappend cells {*}[add_spare_group $block $column_rows $group $x $y $spare_halves $spare_tie $clock_net]
    incr group
  }
}
lassign [span $strip_rows] left bottom right top
for {set row 0} {$row < $spare_strip_groups} {incr row} {
  set x [expr {($left + $right) / 2.0}]
  set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $spare_strip_groups}]
  lappend cells {*}[add_spare_group $block $strip_rows $group $x $y $spare_strip_halves $spare_tie $clock_net]
  incr group
}
odb::dbIntProperty_create $block spare_cells [llength $cells]
global_connect
puts "spares: $group groups, [llength $cells] cells"

write_db $build/spares.odb
write_def $build/spares.def
