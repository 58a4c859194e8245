source [file join [file dirname [info script]] top_settings.tcl]

read_libraries
read_verilog $build/synth/$top_name.v
link_design $top_name
read_constraints

set block [ord::get_db_block]
set tiles [tile_instances]
if {[llength $tiles] != $tile_count} {
  error "expected $tile_count instances of $tile_master, found [llength $tiles]"
}

# square die from the tile's abstract
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
set die_size [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $channel_width + 2 * $margin}]
set die_size [expr {round($die_size * 1000) / 1000.0}]

# core on the site grid
set site [find_site $site_name]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_left [expr {ceil($core_space / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_space / $row_height) * $row_height}]
set core_right [expr {$core_left + floor(($die_size - $core_space - $core_left) / $site_width) * $site_width}]
set core_top [expr {$core_bottom + floor(($die_size - $core_space - $core_bottom) / $row_height) * $row_height}]

# the top's own column
set column_left [expr {$margin + 2 * $tile_width + 2 * $channel_width}]
set first_site [expr {int(ceil(($column_left - $core_left) / $site_width - 1e-6))}]
set column_left [expr {$core_left + $first_site * $site_width}]
if {$core_right - $column_left < $min_column_width} {
  error [format "column of %.3f um is narrower than %.1f um" [expr {$core_right - $column_left}] $min_column_width]
}

initialize_floorplan \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Tile k goes to column k / 4. The west column fills upwards and the east
# column downwards, so sectors follow each other round the array.
set index 0
foreach inst $tiles {
  set column [expr {$index / $tile_rows}]
  if {$column == 0} {
    set row [expr {$index % $tile_rows}]
    set x $margin
    set orient R0
  } else {
    set row [expr {$tile_rows - 1 - $index % $tile_rows}]
    set x [expr {$margin + $tile_width + $channel_width}]
    set orient MY
  }
  set y [expr {$margin + $row * ($tile_height + $channel_width)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set halo [dbu $tile_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  incr index
}

# Rows stand in the column and in a strip down the middle of the central
# channel. The rest of the channels and the margins carry wires alone.
set strip_centre [expr {$margin + $tile_width + $channel_width / 2.0}]
set strip_site [expr {int(round(($strip_centre - $strip_sites * $site_width / 2.0 - $core_left) / $site_width))}]
set strip_left [expr {$core_left + $strip_site * $site_width}]
set strip_right [expr {$strip_left + $strip_sites * $site_width}]
if {$strip_left < $margin + $tile_width + $tile_halo || $strip_right > $margin + $tile_width + $channel_width - $tile_halo} {
  error [format "strip of %d sites does not fit the central channel between the halos" $strip_sites]
}
foreach row [$block getRows] {
  set name [$row getName]
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {[$row getSiteCount] - $first_site}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [dbu $column_left] [lindex $origin 1] \
    $orient HORIZONTAL $sites [dbu $site_width]
  odb::dbRow_create $block STRIP_$name $row_site [dbu $strip_left] [lindex $origin 1] \
    $orient HORIZONTAL $strip_sites [dbu $site_width]
}

# The strip stays empty until global placement is done, so the placer keeps
# the logic in the column.
create_blockage -region [list $core_left $core_bottom $column_left $core_top]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# clock pin in the middle channel
set west {}
foreach inst $tiles {
  set box [$inst getBBox]
  if {[um [$box xCenter]] < $die_size / 2} {
    lappend west [list [um [$box yMin]] [um [$box yMax]]]
  }
}
set west [lsort -real -index 0 $west]
set clock_y [expr {([lindex $west [expr {$tile_rows / 2 - 1}] 1] + [lindex $west [expr {$tile_rows / 2}] 0]) / 2}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list 0 $clock_y] -force_to_die_boundary

# The signal pins keep release 1.3's places, where the chip's floorplan has
# them. place_pins put them there by edge (segments at the bottom, candidates
# at the top, the register, scan and reset ports in the middle of the east
# edge), but it orders them by the netlist as well, and the top's new netlist
# moved 784 of them. flow/top_pins.txt holds each pin's layer and shape.
set pin_table [open [file join [file dirname [info script]] top_pins.txt]]
set pins_placed 0
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: the pin table names $name, which is no port of $top_name"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "floorplan: the pin table puts $name on $layer_name, which is no layer"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr pins_placed
}
close $pin_table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no place in the pin table"
  }
}

write_db $build/floorplan.odb
write_def $build/floorplan.def

# summary
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f" $die_size $die_size]
puts $report [format "tile_um %.3f x %.3f" $tile_width $tile_height]
puts $report [format "column_um %.3f %.3f to %.3f %.3f" $column_left $core_bottom $core_right $core_top]
puts $report [format "strip_um %.3f to %.3f" $strip_left $strip_right]
puts $report "pins_from_table $pins_placed"
foreach inst $tiles {
  set box [$inst getBBox]
  puts $report [format "tile %s %s %.3f %.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
puts $report [format "clk_pin_um %.3f %.3f" [um [$clock_box xCenter]] [um [$clock_box yCenter]]]
close $report
