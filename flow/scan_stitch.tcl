set input $::env(BUILD_DIR)/global_place.odb
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# scan flip-flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    if {[get_name $clock] ne $scan_clock} {
      error "[$inst getName] is clocked by [get_name $clock], not by $scan_clock"
    }
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "$count scan flip-flops for $scan_chains chains"
}

# chains by place. the flip-flops are cut by height into one band a chain,
# chain 0 lowest. each chain starts at the east edge, where the scan pins
# are, runs westwards in columns through the half of its band farther from
# its scan output pin and comes back eastwards through the nearer half, so
# both ends lie near the pins.
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set by_height [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $by_height $first $last]
  set middle [expr {[llength $band] / 2}]
  set lower [lrange $band 0 [expr {$middle - 1}]]
  set upper [lrange $band $middle end]
  set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] 2]
  if {double($pin) / $dbu > [lindex $band $middle 2]} {
    set halves [list $lower east $upper west]
  } else {
    set halves [list $upper east $lower west]
  }
  set order {}
  foreach {half start} $halves {
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y
      if {$start eq "east"} {
        set column [expr {int(($east - $x) / $scan_column_width)}]
      } else {
        set column [expr {int(($x - $west) / $scan_column_width)}]
      }
      # serpentine, alternate columns run downwards and upwards
      set along [expr {$column % 2 ? $y : -$y}]
      lappend keyed [list $column $along [$inst getName] $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
      lappend order [lindex $entry 3]
    }
  }
  lappend chains $order
}

# stitching. the kit's scan flip-flops have only QN, which drives the scan
# input inverted, so each stage of a chain inverts the shifted data.
set scan_enable [port_net $block scan_en]
set report [open $build/reports/scan_chains.txt w]
set chain 0
foreach order $chains {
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
    set place [$inst getLocation]
    if {[llength $last_place]} {
      set wire [expr {$wire + (abs([lindex $place 0] - [lindex $last_place 0]) \
        + abs([lindex $place 1] - [lindex $last_place 1])) / double($dbu)}]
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

  puts $report [format "chain %d length %d wire_um %.0f head %s tail %s" $chain [llength $order] \
    $wire [[lindex $order 0] getName] [$tail getName]]
  incr chain
}
close $report
global_connect
puts "scan: $count flip-flops stitched into $scan_chains chains"

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
