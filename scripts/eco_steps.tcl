# instances, placements, net pins and wires of the block, by name
proc layout_state {} {
  set masters [dict create]
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set places $name [concat [$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins $name [lsort $terms]
    dict set wires $name [wire_signature $net]
  }
  return [dict create masters $masters places $places pins $pins wires $wires]
}

# length, shape count and extent of a net's detailed wire, empty for none
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# instances added, removed, resized and moved between two states
proc instance_changes {before after} {
  set old [dict get $before masters]
  set new [dict get $after masters]
  set changes [dict create added {} removed {} resized {} moved {} masters {}]
  dict for {name master} $new {
    if {![dict exists $old $name]} {
      dict lappend changes added $name
      dict set changes masters $name $master
    } elseif {[dict get $old $name] ne $master} {
      dict lappend changes resized $name
      dict set changes masters $name "[dict get $old $name] to $master"
    } elseif {[dict get $before places $name] ne [dict get $after places $name]} {
      dict lappend changes moved $name
      dict set changes masters $name $master
    }
  }
  dict for {name master} $old {
    if {![dict exists $new $name]} {
      dict lappend changes removed $name
      dict set changes masters $name $master
    }
  }
  return $changes
}

# nets whose pins changed, were added or sit on a changed instance
proc touched_nets {before after changes} {
  set nets {}
  dict for {name terms} [dict get $after pins] {
    if {![dict exists $before pins $name] || [dict get $before pins $name] ne $terms} {
      lappend nets $name
    }
  }
  set block [ord::get_db_block]
  foreach name [concat [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# nets routed again, and those the router moved to make way for them
proc changed_wires {before after touched} {
  set nets {}
  dict for {name signature} [dict get $after wires] {
    if {![dict exists $before wires $name] || [dict get $before wires $name] ne $signature} {
      lappend nets $name
    }
  }
  foreach name $touched {
    if {[dict exists $after wires $name]} {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}

# Only new, resized and moved cells may be legalised, so every other placed
# cell is held FIRM for detailed placement and then given its status back.
proc place_changed_cells {free} {
  set movable [dict create]
  set block [ord::get_db_block]
  foreach name $free {
    dict set movable $name 1
    # a cell that an earlier stage fixed and repair has now resized must be
    # free to move, or it keeps its place and overlaps its grown neighbour
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement; check_placement -verbose} result options]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    return -options $options $result
  }
}

# One round behind a repair: the cells that changed since the state at its
# start are placed, the wires of their nets go and those nets are routed
# again. Returns the nets routed again.
proc place_and_route {start route_args congestion} {
  set changes [instance_changes $start [layout_state]]
  place_changed_cells [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
  set placed [layout_state]
  set touched [touched_nets $start $placed [instance_changes $start $placed]]
  foreach name $touched {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $congestion
  set overflow [violation_count $congestion]
  if {$overflow} {
    error "eco: global routing left $overflow congested gcell edges, listed in $congestion"
  }
  route_again $route_args
  return $touched
}

# true while any check fails outright at SS or FF. Rounds aimed at the
# margins alone were seen to trade slack back and forth at the top.
proc timing_fails {figures} {
  foreach key {setup_slow hold_slow hold_fast} {
    if {[dict get $figures $key] < 0} {
      return 1
    }
  }
  return [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] \
    + [dict get $figures scan_trees] > 0}]
}

# a figure that ends below zero and below where it started
proc timing_losses {before after} {
  set losses {}
  foreach key {setup_slow hold_slow hold_fast} {
    set value [dict get $after $key]
    if {$value < 0 && $value < [dict get $before $key]} {
      lappend losses [format "%s %.1f ps" $key $value]
    }
  }
  foreach key {slew capacitance fanout scan_trees} {
    if {[dict get $after $key] > [dict get $before $key]} {
      lappend losses "[dict get $after $key] $key violations"
    }
  }
  return $losses
}

# slew and load misses with the test constants lifted, which sign-off judges
# in every mode
proc lifted_violations {} {
  set ports [get_ports $::eco_case_ports]
  unset_case_analysis $ports
  set count [lifted_count]
  set_case_analysis 0 $ports
  return $count
}

# Drivers of the scan trees' nets that break a slew or load limit are sized
# up a step at a time, and nothing else is touched: design repair on the
# routed top also buffers long nets into the tiles, which cost 80 ps of setup.
set eco_buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# the same gate with the next larger drive, or none
proc next_drive {master} {
  if {![regexp {^(.+x)[0-9p]+(_ASAP7_75t_\w+)$} $master -> stem flavour]} {
    return {}
  }
  set width [[[ord::get_db] findMaster $master] getWidth]
  set best {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [$candidate getName]
      if {[regexp "^[string map {. \\.} $stem]\[0-9p\]+$flavour\$" $other] && [$candidate getWidth] > $width
          && ($best eq "" || [$candidate getWidth] < [[[ord::get_db] findMaster $best] getWidth])} {
        set best $other
      }
    }
  }
  return $best
}

# With strict off, drivers that are no buffers take their next larger drive
# once a pass, and misses may remain for design repair.
proc upsize_scan_tree_drivers {report {strict 1}} {
  set ports [get_ports $::eco_case_ports]
  unset_case_analysis $ports
  for {set pass 1} {$pass <= 4 && [lifted_count] > 0} {incr pass} {
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
    set channel [open $report]
    set drivers [dict create]
    while {[gets $channel line] >= 0} {
      if {![string match "*VIOLATED*" $line]} {
        continue
      }
      regexp {^\s*(\S+)} $line -> name
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "eco: no single pin $name in a line of $report"
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "eco: the net of $name has no driving cell to size up"
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    close $channel
    foreach name [dict keys $drivers] {
      set master [get_property [get_cells $name] ref_name]

      # A delay cell of hold repair that drives such a net becomes the buffer
      # of its footprint. The next round's hold repair puts back any delay
      # that the path still needs, nearer the load.
      if {[regexp {^HB([0-9])xp67(_ASAP7_75t_\w+)$} $master -> size flavour]} {
        replace_cell $name BUFx[expr {max(2, $size)}]$flavour
        continue
      }
      if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\w+)$} $master -> size flavour]} {
        if {!$strict} {
          set larger [next_drive $master]
          if {$larger ne ""} {
            replace_cell $name $larger
          }
          continue
        }
        error "eco: $name ($master) drives a scan tree net over its limit and is no buffer"
      }
      set step [lsearch -exact $::eco_buffer_steps $size]
      if {$step < 0 || $step == [llength $::eco_buffer_steps] - 1} {
        if {!$strict} {
          continue
        }
        error "eco: $name ($master) cannot be sized up"
      }
      replace_cell $name [lindex $::eco_buffer_steps [expr {$step + 1}]]$flavour
    }
  }
  set remaining [lifted_count]
  set_case_analysis 0 $ports
  if {$remaining && $strict} {
    error "eco: $remaining slew and load misses remain in the scan trees"
  }
}

proc lifted_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# extraction of the routed wires, timed at SS and FF
proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set figures [dict create \
    setup_slow [worst_slack -max -corner slow] \
    hold_slow [worst_slack -min -corner slow] \
    hold_fast [worst_slack -min -corner fast] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  dict set figures scan_trees [lifted_violations]
  foreach key {setup_slow hold_slow hold_fast} {
    set value [dict get $figures $key]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "eco: no path is timed for $key"
    }
  }
  return $figures
}

proc timing_line {label figures} {
  return [format "eco %s: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %d slew, %d capacitance, %d fanout violations, %d in the scan trees" \
    $label [dict get $figures setup_slow] [dict get $figures hold_slow] [dict get $figures hold_fast] \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] [dict get $figures scan_trees]]
}

# lines of a router report that open a violation
proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# detailed routing of the nets left without wires. A pin that the router
# finds no access point for (DRT-1231) has been seen on nets that the edit
# never touched, so their wires go too and the route runs once more.
proc route_again {route_args} {
  if {![catch {with_output_to_variable messages {detailed_route {*}$route_args}} result options]} {
    puts -nonewline $messages
    reroute_markers $route_args
    return
  }
  puts -nonewline $messages
  if {![regexp {DRT-1231} "$messages $result"]} {
    return -options $options $result
  }
  set block [ord::get_db_block]
  set nets {}
  foreach line [split "$messages\n$result" \n] {
    if {![regexp {DRT-1231} $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
      set net [$block findNet [string trim $word .]]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  if {![llength $nets]} {
    error "eco: the router stopped on DRT-1231 and names no net: $result"
  }
  foreach net [lsort -unique $nets] {
    puts "eco: wire of [$net getName] removed for DRT-1231"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# Markers that the router leaves on nets it reached late in its rounds: those
# nets lose their wires and are routed once more from their guides.
proc reroute_markers {route_args} {
  set markers [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
  if {![file readable $markers]} {
    return
  }
  set block [ord::get_db_block]
  set nets {}
  set channel [open $markers]
  while {[gets $channel line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  close $channel
  if {![llength $nets]} {
    return
  }
  foreach net [lsort -unique $nets] {
    puts "eco: wire of [$net getName] removed for a router marker"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

proc write_eco_report {file summary change before after changes rerouted routing} {
  set report [open $file w]
  puts $report $summary
  puts $report "change script: [expr {$change eq "" ? "none" : $change}]"
  puts $report $routing
  puts $report ""
  puts $report [format "%-8s %10s %10s %10s %6s %6s %6s %6s" "" "setup SS" "hold SS" "hold FF" slew cap fanout scan]
  foreach {label figures} [list before $before after $after] {
    puts $report [format "%-8s %10.1f %10.1f %10.1f %6d %6d %6d %6d" $label \
      [dict get $figures setup_slow] [dict get $figures hold_slow] [dict get $figures hold_fast] \
      [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] \
      [dict get $figures scan_trees]]
  }
  puts $report ""
  foreach kind {added resized removed moved} {
    foreach name [lsort -dictionary [dict get $changes $kind]] {
      puts $report "$kind $name [dict get $changes masters $name]"
    }
  }
  foreach name [lsort -dictionary $rerouted] {
    puts $report "rerouted $name"
  }
  close $report
}
