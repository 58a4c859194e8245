source [file join [file dirname [info script]] top_settings.tcl]

read_libraries
read_db $build/global_place.odb
read_constraints
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The strip opens for repeaters and the clock trunk. Nothing else has rows
# west of the column, so the blockage goes as a whole.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
lassign [strip_span] strip_left strip_right
set strip_middle [expr {($strip_left + $strip_right) / 2.0}]
set column_left [um [[$block getDieArea] xMax]]
foreach row [$block getRows] {
  if {![string match STRIP_* [$row getName]]} {
    set column_left [expr {min($column_left, [um [[$row getBBox] xMin]])}]
  }
}

# a port's net, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# removes a net that nothing reads, with the cells that only drive it
proc drop_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unread $input
    }
  }
  odb::dbNet_destroy $net
}

proc centre_um {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# scan flip-flops of the top by clock
foreach {chain clock} $scan_chains {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1 || ![info exists flops($clocks)]} {
    error "[$inst getName] is clocked by {$clocks}, not by one scan clock"
  }
  lassign [centre_um [$inst getBBox]] x y
  lappend flops($clocks) [list $inst $x $y]
}

# Chains by place. Each chain starts beside its scan input pin in the middle
# of the east edge, climbs the east half of the column's upper part, comes
# down its west half and the west half of the lower part, and climbs the
# east half of the lower part back to the scan output pin. Each quarter is
# taken in bands of scan_column_width, the direction alternating from band
# to band.
set core [$block getCoreArea]
set column_middle [expr {($column_left + [um [$core xMax]]) / 2.0}]
proc quarter_order {flops climbing} {
  global scan_column_width
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $scan_column_width))}]
    if {!$climbing} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

set scan_enable [port_net $block scan_en]
set report [open $build/reports/scan_chains.txt w]
foreach {chain clock} $scan_chains {
  set count [llength $flops($clock)]
  if {$count < 2} {
    error "$count scan flip-flops on $clock for chain $chain"
  }
  set pin_y [um [lindex [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] 2]]
  foreach quarter {upper_east upper_west lower_west lower_east} {
    set part($quarter) {}
  }
  foreach flop $flops($clock) {
    lassign $flop inst x y
    set vertical [expr {$y >= $pin_y ? "upper" : "lower"}]
    set side [expr {$x >= $column_middle ? "east" : "west"}]
    lappend part(${vertical}_$side) $flop
  }
  set order [concat \
    [quarter_order $part(upper_east) 1] \
    [quarter_order $part(upper_west) 0] \
    [quarter_order $part(lower_west) 0] \
    [quarter_order $part(lower_east) 1]]

  # A synchroniser's first stage must not end a chain, because its output
  # would then leave the synchroniser for the scan output.
  set tail [lindex $order end]
  if {[string match *sync.stage1* [$tail getName]]} {
    set order [concat [lrange $order 0 end-2] [list $tail [lindex $order end-1]]]
  }

  # the kit's scan flip-flops have only QN, so each stage inverts the data
  set previous [port_net $block "scan_in\[$chain\]"]
  set wire 0.0
  set last_place {}
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_QN"]
      $output connect $previous
    }
    set place [centre_um [$inst getBBox]]
    if {[llength $last_place]} {
      set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) \
        + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_place $place
  }

  # the tail takes over the scan output from its tie cell through a buffer
  # beside it, so the wire to the pin loads no functional net
  set tail [lindex $order end]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  set net [odb::dbNet_create $block "scan_out_buffer_${chain}_out"]
  [$buffer findITerm Y] connect $net
  $bterm connect $net
  if {$old ne "NULL"} {
    drop_unread $old
  }

  puts $report [format "chain %d clock %s length %d wire_um %.0f head %s tail %s" $chain $clock \
    [llength $order] $wire [[lindex $order 0] getName] [$tail getName]]
}

# Tile chains run from the east pins to the tiles' pins in the central
# channel. No cell can stand over the tiles, so each wire crosses in the
# gap between tile rows nearest its pin, from a repeater at the column's
# west edge to one in the strip, which drives the last stretch along the
# strip to the pin.
set gaps {}
set edges [list [um [[$block getDieArea] yMin]]]
foreach tile [tile_instances] {
  set box [$tile getBBox]
  if {[um [$box xMin]] < $strip_left} {
    lappend edges [um [$box yMin]] [um [$box yMax]]
  }
}
lappend edges [um [[$block getDieArea] yMax]]
set edges [lsort -real $edges]
foreach {bottom top} $edges {
  lappend gaps [expr {($bottom + $top) / 2.0}]
}
proc nearest_gap {y} {
  set best {}
  foreach gap $::gaps {
    if {$best eq "" || abs($gap - $y) < abs($best - $y)} {
      set best $gap
    }
  }
  return $best
}
proc repeater {cell pins net x y name} {
  global block
  if {[llength $pins]} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
  } else {
    set inst [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
  }
  return [$block findInst [get_full_name $inst]]
}
set column_x [expr {$column_left + 1.0}]
set repeaters 0
foreach tile [tile_instances] {
  set tile_name [$tile getName]
  for {set bit 0} {$bit < 4} {incr bit} {
    set input [$tile findITerm "scan_in\[$bit\]"]
    set gap [nearest_gap [lindex [centre_um [$input getBBox]] 1]]
    set near [repeater $strip_repeater [get_pins "$tile_name/scan_in\[$bit\]"] {} $strip_middle $gap \
      ${tile_name}_scan_in_${bit}_strip]
    repeater $channel_repeater [get_pins [$near getName]/A] {} $column_x $gap ${tile_name}_scan_in_${bit}_column

    set output [$tile findITerm "scan_out\[$bit\]"]
    set gap [nearest_gap [lindex [centre_um [$output getBBox]] 1]]
    set near [repeater $channel_repeater {} [get_nets [[$output getNet] getName]] $strip_middle $gap \
      ${tile_name}_scan_out_${bit}_strip]
    repeater $strip_repeater {} [get_nets [[[$near findITerm Y] getNet] getName]] $column_x $gap \
      ${tile_name}_scan_out_${bit}_column
    incr repeaters 4
  }
}
puts $report "tile chains $repeaters repeaters"
close $report
global_connect
puts "scan: [llength $flops(clk)] flip-flops on clk and [llength $flops(reg_clk)] on reg_clk stitched, $repeaters repeaters on the tile chains"

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
