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

# gaps between the tile rows, where the tile chains cross the channel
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

# tile chain lengths from the tile's own stitching
set tile_report $::env(TILE_SCAN_REPORT)
set channel [open $tile_report]
set tile_lengths {}
while {[gets $channel line] >= 0} {
  if {![regexp {^chain (\d+) length (\d+)\y} $line -> tile_chain length] || $tile_chain != [llength $tile_lengths]} {
    error "unread line in $tile_report: $line"
  }
  lappend tile_lengths $length
}
close $channel
if {![llength $tile_lengths]} {
  error "$tile_report lists no chains"
}

# The port that reaches a tile's scan input through the buffers that
# placement put on the net.
proc source_port {net} {
  while {![llength [$net getBTerms]]} {
    set input {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "" || $cell eq "NULL" || ![$cell is_buffer]} {
          return {}
        }
        set input [[$inst findITerm A] getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return {}
    }
    set net $input
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# tile chains in block bit order
set tile_chains {}
set bit 0
foreach tile [tile_instances] {
  for {set tile_chain 0} {$tile_chain < [llength $tile_lengths]} {incr tile_chain} {
    set input [$tile findITerm "scan_in\[$tile_chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "[$tile getName] has no net on scan_in\[$tile_chain\]"
    }
    set port [source_port [$input getNet]]
    if {$port ne "scan_in\[$bit\]"} {
      error "[$tile getName]/scan_in\[$tile_chain\] is reached from {$port}, not from scan_in\[$bit\]"
    }
    set gap [nearest_gap [lindex [centre_um [$input getBBox]] 1]]
    lappend tile_chains [list $bit $tile $tile_chain [lindex $tile_lengths $tile_chain] $gap]
    incr bit
  }
}
foreach {chain clock} $scan_chains {
  if {$chain != $bit} {
    error "the top's chain $chain follows [llength $tile_chains] tile chains"
  }
  incr bit
}

# Shares of the top's clk flip-flops. The shortest chains are filled first,
# to the highest common length that the flip-flops reach, and what is left
# raises some of them by one. Chain 32 has no tile part, so it keeps the
# rest.
foreach {chain clock} $scan_chains {
  if {$clock eq "clk"} {
    set own_chain $chain
  }
}
set bases [dict create $own_chain 0]
foreach entry $tile_chains {
  dict set bases [lindex $entry 0] [lindex $entry 3]
}
set available [llength $flops(clk)]
proc taken {bases level} {
  set sum 0
  dict for {chain base} $bases {
    incr sum [expr {max(0, $level - $base)}]
  }
  return $sum
}
set low 0
set high [expr {$available + [tcl::mathfunc::max {*}[dict values $bases]]}]
while {$low < $high} {
  set middle [expr {($low + $high + 1) / 2}]
  if {[taken $bases $middle] <= $available} {
    set low $middle
  } else {
    set high [expr {$middle - 1}]
  }
}
set left [expr {$available - [taken $bases $low]}]
foreach chain [lsort -integer [dict keys $bases]] {
  set share($chain) [expr {max(0, $low - [dict get $bases $chain])}]
  if {$left && [dict get $bases $chain] <= $low} {
    incr share($chain)
    incr left -1
  }
}
if {$share($own_chain) < 2} {
  error "$share($own_chain) scan flip-flops on clk left for chain $own_chain"
}

# Bands by height. The tile chains, keyed by the gap they cross, and chain
# 32, keyed by its scan input, take the flip-flops in order of height.
set consumers {}
foreach entry $tile_chains {
  lassign $entry chain tile tile_chain length gap
  lappend consumers [list $chain $gap]
}
lappend consumers [list $own_chain [um [lindex [[$block findBTerm "scan_in\[$own_chain\]"] getFirstPinLocation] 2]]]
set named {}
foreach flop $flops(clk) {
  lappend named [list [[lindex $flop 0] getName] {*}$flop]
}
set by_height {}
foreach entry [lsort -real -index 3 [lsort -real -index 2 [lsort -index 0 $named]]] {
  lappend by_height [lrange $entry 1 end]
}
set next 0
foreach consumer [lsort -real -index 1 [lsort -integer -index 0 $consumers]] {
  set chain [lindex $consumer 0]
  set band($chain) [lrange $by_height $next [expr {$next + $share($chain) - 1}]]
  incr next $share($chain)
}
set band(reg_clk) $flops(reg_clk)

# Chains by place. Chain 32 and the reg_clk chain start beside their scan
# input pins in the middle of the east edge, climb the east half of their
# band's upper part, come down its west half and the west half of the lower
# part, and climb the east half of the lower part back to the scan output
# pin. Each quarter is taken in bands of scan_column_width, the direction
# alternating from band to band.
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
proc loop_order {flops pin_y} {
  global column_middle
  foreach quarter {upper_east upper_west lower_west lower_east} {
    set part($quarter) {}
  }
  foreach flop $flops {
    lassign $flop inst x y
    set vertical [expr {$y >= $pin_y ? "upper" : "lower"}]
    set side [expr {$x >= $column_middle ? "east" : "west"}]
    lappend part(${vertical}_$side) $flop
  }
  return [concat \
    [quarter_order $part(upper_east) 1] \
    [quarter_order $part(upper_west) 0] \
    [quarter_order $part(lower_west) 0] \
    [quarter_order $part(lower_east) 1]]
}

# A tile chain's flip-flops in rows of scan_band_width towards its gap,
# the last row westwards, so that one end lies near the repeater at the
# column's west edge.
proc gap_order {flops gap} {
  global scan_band_width
  set rows [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr {int(floor($y / $scan_band_width))}] [list [$inst getName] $x $inst]
  }
  set keys [lsort -integer [dict keys $rows]]
  set centre [expr {$scan_band_width / 2.0}]
  if {abs([lindex $keys 0] * $scan_band_width + $centre - $gap)
      < abs([lindex $keys end] * $scan_band_width + $centre - $gap)} {
    set keys [lreverse $keys]
  }
  set order {}
  set remaining [llength $keys]
  foreach key $keys {
    incr remaining -1
    set row [lsort -real -index 1 [lsort -index 0 [dict get $rows $key]]]
    if {$remaining % 2 == 0} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# A synchroniser's first stage must not end a chain, because its output
# would then leave the synchroniser for the scan output or a tile.
proc move_synchroniser {order} {
  set tail [lindex $order end]
  if {[llength $order] > 1 && [string match *sync.stage1* [$tail getName]]} {
    set order [concat [lrange $order 0 end-2] [list $tail [lindex $order end-1]]]
  }
  if {[string match *sync.stage1* [[lindex $order end] getName]]} {
    error "chain ends on the synchroniser stage [[lindex $order end] getName]"
  }
  return $order
}

# Stitches the flip-flops in order from a net, and gives the last one's
# output net and the wire between the flip-flops. The kit's scan flip-flops
# have only QN, so each stage inverts the data.
set scan_enable [port_net $block scan_en]
proc stitch {order previous} {
  global block scan_enable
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
  return [list $previous $wire]
}

# A buffer beside the tail drives the wire onwards, so that wire loads no
# functional net.
proc tail_buffer {tail input name} {
  global block db scan_out_buffer
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] $name]
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $net
  return $net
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

proc names {order} {
  if {![llength $order]} {
    return "head none tail none"
  }
  return "head [[lindex $order 0] getName] tail [[lindex $order end] getName]"
}

# The top's own chains, each tail taking over the scan output from its tie
# cell through a buffer.
set report_lines [dict create]
foreach {chain clock} $scan_chains {
  set members [expr {$clock eq "clk" ? $band($chain) : $band(reg_clk)}]
  set pin_y [um [lindex [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] 2]]
  set order [move_synchroniser [loop_order $members $pin_y]]
  lassign [stitch $order [port_net $block "scan_in\[$chain\]"]] previous wire

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect [tail_buffer [lindex $order end] $previous "scan_out_buffer_$chain"]
  if {$old ne "NULL"} {
    drop_unread $old
  }
  set chain_length($chain) [llength $order]
  dict set report_lines $chain [format "chain %d clock %s length %d own %d wire_um %.0f %s" $chain $clock \
    [llength $order] [llength $order] $wire [names $order]]
}

# Tile chains. The block's scan input reaches the tile as in the RTL, so
# that the tiles' inputs keep their function in functional mode, and the
# chain's share of the top's flip-flops follows the tile, from the gap to
# the block's scan output pin. No cell can stand over the tiles, so each
# wire crosses in the gap between tile rows nearest the tile's pin, between
# a repeater at the column's west edge and one in the strip, which drives
# the stretch along the strip to or from the pin.
set column_x [expr {$column_left + 1.0}]
set repeaters 0
foreach entry $tile_chains {
  lassign $entry chain tile tile_chain tile_length gap
  set tile_name [$tile getName]
  set near [repeater $strip_repeater [get_pins "$tile_name/scan_in\[$tile_chain\]"] {} $strip_middle $gap \
    ${tile_name}_scan_in_${tile_chain}_strip]
  repeater $channel_repeater [get_pins [$near getName]/A] {} $column_x $gap ${tile_name}_scan_in_${tile_chain}_column

  set output [$tile findITerm "scan_out\[$tile_chain\]"]
  set out_gap [nearest_gap [lindex [centre_um [$output getBBox]] 1]]
  set near [repeater $channel_repeater {} [get_nets [[$output getNet] getName]] $strip_middle $out_gap \
    ${tile_name}_scan_out_${tile_chain}_strip]
  repeater $strip_repeater {} [get_nets [[[$near findITerm Y] getNet] getName]] $column_x $out_gap \
    ${tile_name}_scan_out_${tile_chain}_column
  incr repeaters 4

  # the share takes the wire from the column's repeater, and the buffer
  # beside its last flip-flop drives the block's scan output pin
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set from_tile [$bterm getNet]
  set order {}
  set wire 0.0
  if {$share($chain)} {
    $bterm disconnect
    if {[$from_tile getName] eq [$bterm getName]} {
      $from_tile rename "${tile_name}_scan_out_${tile_chain}"
    }
    set order [move_synchroniser [lreverse [gap_order $band($chain) $gap]]]
    lassign [stitch $order $from_tile] previous wire
    $bterm connect [tail_buffer [lindex $order end] $previous "scan_out_buffer_$chain"]
  }

  set chain_length($chain) [expr {[llength $order] + $tile_length}]
  dict set report_lines $chain [format "chain %d clock clk length %d own %d wire_um %.0f %s through %s/%d %d behind %d" \
    $chain $chain_length($chain) [llength $order] $wire [names $order] $tile_name $tile_chain $tile_length \
    [llength $order]]
}

# balance of the clk chains
set clk_lengths [list $chain_length($own_chain)]
foreach entry $tile_chains {
  lappend clk_lengths $chain_length([lindex $entry 0])
}
set mean [expr {double([tcl::mathop::+ {*}$clk_lengths]) / [llength $clk_lengths]}]
set longest [tcl::mathfunc::max {*}$clk_lengths]
set over_pct [expr {100.0 * ($longest - $mean) / $mean}]
if {$over_pct > $scan_balance_pct} {
  error [format "longest clk chain of %d flip-flops is %.2f%% over the mean of %.1f, more than %.1f%%" \
    $longest $over_pct $mean $scan_balance_pct]
}

set report [open $build/reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $report_lines]] {
  puts $report [dict get $report_lines $chain]
}
puts $report [format "clk chains %d mean %.1f longest %d shortest %d over_mean_pct %.2f" [llength $clk_lengths] \
  $mean $longest [tcl::mathfunc::min {*}$clk_lengths] $over_pct]
puts $report "tile chains $repeaters repeaters"
close $report
global_connect
puts [format "scan: %d flip-flops on clk and %d on reg_clk stitched, clk chains of %d to %d, %d repeaters on the tile chains" \
  [llength $flops(clk)] [llength $flops(reg_clk)] [tcl::mathfunc::min {*}$clk_lengths] $longest $repeaters]

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
