source [file join [file dirname [info script]] top_settings.tcl]

read_libraries {slow fast}
read_db $build/placed.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
if {$clock_net eq "NULL"} {
  error "the $clock_port port has no net"
}

# The tiles' clock pins leave the net while the tree builder balances the
# column's registers, gated and free alike, and take an H-tree of their own
# afterwards.
set tile_pins {}
foreach tile [tile_instances] {
  set iterm [$tile findITerm $clock_port]
  if {[$iterm getNet] ne $clock_net} {
    error "[$tile getName]/$clock_port is not on the $clock_port net"
  }
  $iterm disconnect
  lappend tile_pins $iterm
}

# The platform prices clock wire at 51 ohm/um, while the trunks run on M6
# and M7 at 12 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
source [file join [file dirname [info script]] top_scan_restitch.tcl]

# The tree step ties constant pins anew, and the tie cells that placement
# gave them are left without a load.
set unloaded 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [odb::dbStringProperty_find $inst spare] ne "NULL"} {
    continue
  }
  set loads 0
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr unloaded
  }
}
puts "clock tree: $unloaded tie cells without a load removed"

# H-tree in the strip: a root level with the rows' middle, one buffer for
# each half of the rows, and a leaf buffer at each row's pin height that
# drives the row's two pins.
lassign [strip_span] strip_left strip_right
set strip_middle [expr {($strip_left + $strip_right) / 2.0}]
foreach iterm $tile_pins {
  $iterm connect $clock_net
}
proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set rows {}
foreach iterm $tile_pins {
  set y [pin_y $iterm]
  set row [lsearch -real -exact $rows $y]
  if {$row < 0} {
    lappend rows $y
  }
}
set rows [lsort -real $rows]
if {[llength $rows] != $tile_rows} {
  error "tile clock pins stand at [llength $rows] heights, not $tile_rows"
}
proc pins_between {low high} {
  set pins {}
  foreach iterm $::tile_pins {
    set y [pin_y $iterm]
    if {$y >= $low && $y <= $high} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
proc trunk_buffer {cell pins y name} {
  set width [um [[[ord::get_db] findMaster $cell] getWidth]]
  set x [expr {$::strip_middle - $width / 2.0}]
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  return [$::block findInst [get_full_name $inst]]
}
set half [expr {$tile_rows / 2}]
set lower_middle [expr {([lindex $rows 0] + [lindex $rows $half-1]) / 2.0}]
set upper_middle [expr {([lindex $rows $half] + [lindex $rows end]) / 2.0}]
set trunk [list [trunk_buffer $clock_trunk_buffer [pins_between [lindex $rows 0] [lindex $rows end]] \
  [expr {($lower_middle + $upper_middle) / 2.0}] tile_clock_root]]
lappend trunk [trunk_buffer $clock_trunk_buffer [pins_between [lindex $rows 0] [lindex $rows $half-1]] \
  $lower_middle tile_clock_lower]
lappend trunk [trunk_buffer $clock_trunk_buffer [pins_between [lindex $rows $half] [lindex $rows end]] \
  $upper_middle tile_clock_upper]
set row_index 0
foreach y $rows {
  lappend trunk [trunk_buffer $clock_leaf_buffer [pins_between $y $y] $y tile_clock_row_$row_index]
  incr row_index
}
set root [lindex $trunk 0]

# The trunk's own delay stages stand ahead of its root whatever the column
# needs, so that the tile pins are reached at a time fixed by the trunk. The
# column's tree then always ends earlier and takes the delay to match.
set trunk_delays {}
for {set stage 0} {$stage < $clock_trunk_delays} {incr stage} {
  set before [expr {$stage ? [lindex $trunk_delays end] : $root}]
  lappend trunk_delays [trunk_buffer $clock_trunk_delay_buffer [get_pins [$before getName]/A] \
    [um [[$before getBBox] yMin]] tile_clock_delay_$stage]
}
lappend trunk {*}$trunk_delays

detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

source [file join [file dirname [info script]] top_clock_balance.tcl]

# delay chain ahead of the column's tree
set column_root {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni [concat $root $trunk_delays]} {
    lappend column_root [$iterm getInst]
  }
}
if {[llength $column_root] != 1} {
  error "the $clock_port net drives [llength $column_root] cells beside the trunk, not the root of the column's tree"
}
set column_root [lindex $column_root 0]
set offset [balance]
if {$offset > $clock_column_late_limit} {
  error [format "the column's registers centre %.1f ps after the tiles', over %.1f ps: the trunk needs another delay stage" \
    $offset $clock_column_late_limit]
}
set delays [match_column $column_root column_clock_delay {estimate_parasitics -placement}]
detailed_placement
foreach inst $delays {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
estimate_parasitics -placement

# summary
set tiles [tile_arrivals]
set pin_arrivals [lsort -real [lmap entry $tiles {lindex $entry 0}]]
set pin_slew [mean [lmap entry $tiles {lindex $entry 1}]]
set insertion [liberty_insertion $tile_lib $pin_slew]
set column [lsort -real [column_arrivals]]
lassign [tile_window] tile_earliest tile_latest
set report [open $build/reports/clock_tree.txt w]
puts $report [format "tile_pin_arrival_ps %.1f to %.1f" [lindex $pin_arrivals 0] [lindex $pin_arrivals end]]
puts $report [format "tile_pin_spread_ps %.1f" [expr {[lindex $pin_arrivals end] - [lindex $pin_arrivals 0]}]]
puts $report [format "tile_pin_slew_ps %.1f" $pin_slew]
puts $report [format "tile_liberty_insertion_ps %.1f, derated %.1f" $insertion [expr {[late_derate] * $insertion}]]
puts $report [format "tile_registers_ps %.1f to %.1f" $tile_earliest $tile_latest]
puts $report [format "column_registers_ps %.1f to %.1f, mean %.1f, spread %.1f" [lindex $column 0] [lindex $column end] \
  [mean $column] [expr {[lindex $column end] - [lindex $column 0]}]]
puts $report [format "block_registers_ps %.1f to %.1f, skew %.1f" [expr {min([lindex $column 0], $tile_earliest)}] \
  [expr {max([lindex $column end], $tile_latest)}] \
  [expr {max([lindex $column end], $tile_latest) - min([lindex $column 0], $tile_earliest)}]]
puts $report [format "trunk_delay_buffers %d" [llength $trunk_delays]]
puts $report [format "column_delay_buffers %d (%s), column's centre less tiles' centre %.1f ps" [llength $delays] \
  [join [lmap inst $delays {[$inst getMaster] getName}]] [balance]]
close $report
if {[lindex $pin_arrivals end] > $top_insertion_limit} {
  error [format "the tiles' clock pins are reached after %.1f ps, over %d ps" [lindex $pin_arrivals end] $top_insertion_limit]
}
if {[lindex $pin_arrivals end] - [lindex $pin_arrivals 0] > $tile_pin_spread_limit} {
  error [format "the tiles' clock pins are %.1f ps apart, over %d ps" \
    [expr {[lindex $pin_arrivals end] - [lindex $pin_arrivals 0]}] $tile_pin_spread_limit]
}

write_db $build/clock_tree.odb
write_def $build/clock_tree.def
