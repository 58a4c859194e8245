set stages {floorplan scan power_grid taps spares global_place scan_stitch placed clock_tree post_cts global_route route
  eco final}
if {[info exists ::env(SPLIT_DBS)]} {
  set databases $::env(SPLIT_DBS)
} else {
  set databases [lmap stage $stages {file join $::env(BUILD_DIR) $stage.odb}]
}
foreach database $databases {
  if {![file readable $database]} {
    error "tile cell split: cannot read $database"
  }
}
set report [open $::env(SPLIT_CELLS) w]

proc plain {name} {
  string map {\\ {}} $name
}

proc kind {inst} {
  set type [[$inst getMaster] getType]
  switch -glob -- $type {
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
    ENDCAP* { return tap }
    BLOCK { return block }
  }
  if {[string match spare_* [$inst getName]] || [odb::dbStringProperty_find $inst spare] ne "NULL"} {
    return spare
  }
  return cell
}

# the stage and master that each instance first appears with
foreach database $databases {
  set stage [file rootname [file tail $database]]
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "tile cell split: $database holds no design"
  }
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists first($name)]} {
      set first($name) $stage
      set first_master($name) [[$inst getMaster] getName]
    }
    if {[kind $inst] eq "cell"} {
      incr cells
    }
  }
  puts $report "stage $stage $cells"
  if {$database ne [lindex $databases end]} {
    ord::clear
  }
}

proc pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
      lappend found "[[$iterm getMTerm] getName]=[plain [$net getName]]"
    }
  }
  if {![llength $found]} {
    return -
  }
  join $found ,
}

# one line per instance of the last database, with its pins' nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind [kind $inst]
  if {$kind in {fill tap}} {
    puts $report "inst [plain $name] $master $kind $first($name) $first_master($name) - -"
    continue
  }
  puts $report "inst [plain $name] $master $kind $first($name) $first_master($name) [pins $inst out] [pins $inst in]"
}

# Routed length per layer is summed from the path points. A via keeps the
# point and changes the layer, and a new path or junction starts afresh.
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                      $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set layer [[$decoder getLayer] getName]
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last $point
    }
  }
  return $lengths
}

proc format_lengths {lengths} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set fields {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend fields [format "%s:%.3f" $layer [expr {double([dict get $lengths $layer]) / $units}]]
  }
  if {![llength $fields]} {
    return -
  }
  join $fields ,
}

# clock network from the clock ports, through buffers, inverters and gates
set clock_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend clock_nets [list $net 0]
  }
}
if {![llength $clock_nets]} {
  error "tile cell split: no clock port in [lindex $databases end]"
}
set queue $clock_nets
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level
  puts $report "clocknet [plain [$net getName]] $level [format_lengths [wire_lengths $net]]"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|HB|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[info exists seen($inst)]} {
      continue
    }
    set seen($inst) 1
    puts $report "clockcell [plain [$inst getName]] [expr {$level + 1}]"
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$level + 1}]]
      }
    }
  }
}

# every signal net's wire, to check the per-layer sums
set totals {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict for {layer length} [wire_lengths $net] {
    dict incr totals $layer $length
  }
}
puts $report "wire [format_lengths $totals]"
close $report
