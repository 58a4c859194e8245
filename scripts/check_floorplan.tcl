set level $::env(LEVEL)
source flow/$level.settings.tcl
set report [open $::env(CHECK_REPORT) w]

proc tell {text} {
  puts $text
  puts $::report $text
}
set misses 0
proc miss {text} {
  incr ::misses
  tell "miss: $text"
}

# design under check, as a database or as DEF
set design $::env(CHECK_DB)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
tell [format "outline %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect - $aspect_ratio) > 0.02 * $aspect_ratio} {
  miss [format "aspect %.3f, settings ask for %.3f" $aspect $aspect_ratio]
}
if {$die_width <= $die_height} {
  miss "the outline is not wider than tall"
}

# utilisation at the floorplan, the cells of the floorplan's DEF over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set inside 0
set channel [open $::env(FLOORPLAN_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set inside 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      miss "floorplan cell $name is in no library"
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
}
close $channel
if {!$cells} {
  miss "the floorplan DEF holds no cells"
} else {
  set share [expr {$cell_area / $core_area}]
  tell [format "utilisation at the floorplan %.1f%% (%d cells, %.1f um2 in %.1f um2)" \
    [expr {100.0 * $share}] $cells $cell_area $core_area]
  if {abs($share - $utilisation) > 0.015} {
    miss [format "utilisation at the floorplan %.1f%%, settings ask for %.1f%%" \
      [expr {100.0 * $share}] [expr {100.0 * $utilisation}]]
  }
}

# pins on their edges and layers
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set expected ""
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {!$supply && $expected eq ""} {
    miss "port $name has no edge in the settings"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    miss "port $name has no pin"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$supply} {
      if {$layer ne $supply_pin_layer} {
        miss "supply pin $name on $layer, settings ask for $supply_pin_layer"
      }
      continue
    }
    if {$layer ni $pin_layers} {
      miss "pin $name on $layer, settings ask for one of $pin_layers"
    }
    set touches {}
    if {[$box xMin] <= [$die xMin]} {
      lappend touches left
    }
    if {[$box xMax] >= [$die xMax]} {
      lappend touches right
    }
    if {[$box yMin] <= [$die yMin]} {
      lappend touches bottom
    }
    if {[$box yMax] >= [$die yMax]} {
      lappend touches top
    }
    if {$touches ne [list $expected]} {
      miss [format "pin %s at (%.2f, %.2f) is on edge {%s}, settings ask for %s" $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $touches $expected]
    }
  }
  incr pins
}
tell "pins checked: $pins"

# signal routing layers, as set and as wired
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
if {[$block getMinRoutingLayer] < $lowest || [$block getMaxRoutingLayer] > $highest} {
  miss "signal routing set to levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], settings allow [join $signal_layers { to }]"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $highest} {
      miss "net [$net getName] is wired on [$layer getName]"
      break
    }
  }
}

# macros, on the rows' grid. the settings allow no orientation unless they
# list some, so any macro in the tile is a miss until then.
source scripts/design_checks.tcl
set orientations [expr {[info exists macro_orientations] ? $macro_orientations : {}}]
set halo [expr {[info exists macro_halo] ? $macro_halo : 0.0}]
lassign [macro_problems $block $orientations $halo 1] macros problems
tell "macros $macros"
foreach problem $problems {
  miss $problem
}

# supply pins and grid
lassign [supply_problems $block] supply_pins problems
tell "supply pins $supply_pins"
foreach problem $problems {
  miss $problem
}

# repeaters that a scan path may pass
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc loads_through_repeaters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      lappend found pin $iterm
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[loads_through_repeaters [$out getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found port $bterm
  }
  return $found
}
proc source_through_repeaters {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        return [source_through_repeaters [$in getNet]]
      }
    }
  }
  return ""
}

# spare groups, every cell within spare_reach of one
set groups [dict create]
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst spare] eq "NULL"} {
    continue
  }
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    miss "spare [$inst getName] names no group"
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] left bottom right top
    dict set groups $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach problem [spare_problems $block] {
  miss $problem
}
if {![dict size $groups]} {
  miss "the layout holds no spare cells"
} else {
  set farthest 0.0
  set farthest_cell ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [odb::dbStringProperty_find $inst spare] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest {}
    dict for {group extent} $groups {
      lassign $extent left bottom right top
      set dx [expr {max(0.0, max($left - $x, $x - $right))}]
      set dy [expr {max(0.0, max($bottom - $y, $y - $top))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  set farthest [ord::dbu_to_microns [expr {round($farthest)}]]
  tell [format "spare groups %d, farthest cell %.1f um from one (%s)" [dict size $groups] $farthest $farthest_cell]
  if {$farthest > $spare_reach} {
    miss [format "cell %s lies %.1f um from the nearest spare group, over %.1f um" $farthest_cell $farthest $spare_reach]
  }
}

# every flip-flop a scan flip-flop, but those with an asynchronous reset
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] ""
  } elseif {[regexp {^DFF} $master] && ![regexp {^DFFASR} $master]} {
    miss "flip-flop [$inst getName] ($master) is no scan flip-flop"
  }
}

# chains from each scan input through scan flip-flops to its scan output
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set next ""
    foreach {kind load} [loads_through_repeaters $net] {
      if {$kind eq "port"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          miss "chain $chain forks after $length flip-flops"
        }
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    set name [$next getName]
    if {![dict exists $scan_flops $name]} {
      miss "chain $chain passes $name, which is no scan flip-flop"
      break
    }
    if {[dict get $scan_flops $name] ne ""} {
      miss "chain $chain meets $name, already on chain [dict get $scan_flops $name]"
      break
    }
    dict set scan_flops $name $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  }
  tell "chain $chain: $length flip-flops"
  incr chains
}
if {$chains != $scan_chains} {
  miss "$chains scan chains, settings ask for $scan_chains"
}

# every scan flip-flop on a chain, shifting when scan_en is set
set off 0
set enables 0
dict for {name chain} $scan_flops {
  if {$chain eq ""} {
    incr off
  }
  set net [[[$block findInst $name] findITerm SE] getNet]
  if {$net eq "NULL" || [source_through_repeaters $net] ne "scan_en"} {
    incr enables
  }
}
if {$off} {
  miss "$off of [dict size $scan_flops] scan flip-flops are on no chain"
}
if {$enables} {
  miss "$enables scan flip-flops take their shift enable from elsewhere than scan_en"
}

if {$misses} {
  tell "check_floorplan: $misses misses"
  close $report
  exit 1
}
tell "check_floorplan: all checks passed"
close $report
