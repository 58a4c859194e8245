# Arrivals at SS. A tile's registers end by the insertion that its Liberty
# gives at the slew on its pin, and the column's latest register is matched
# to the tiles' latest.
proc tile_arrivals {} {
  set arrivals {}
  foreach tile [tile_instances] {
    set pin [get_pins [$tile getName]/$::clock_port]
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
  return $arrivals
}
proc column_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::tile_master} {
      continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {$clocks ne $::clock_port} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "no register of the column is clocked by $::clock_port"
  }
  return $arrivals
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc balance {} {
  set tiles [tile_arrivals]
  set pin_arrival [tcl::mathfunc::max {*}[lmap entry $tiles {lindex $entry 0}]]
  set pin_slew [mean [lmap entry $tiles {lindex $entry 1}]]
  set tile_latest [expr {$pin_arrival + [liberty_insertion $::tile_lib $pin_slew]}]
  return [expr {[tcl::mathfunc::max {*}[column_arrivals]] - $tile_latest}]
}

# Delay buffers ahead of the column's tree, each the delay cell that brings
# the column nearest the tiles, as long as one does. The command re-times
# the design after each trial, and without place the new cells are left for
# the caller to place.
proc add_column_delays {before prefix retime {place 1}} {
  global clock_delay_buffer clock_delay_cells
  set block [ord::get_db_block]
  set delays {}
  set offset [balance]
  while {$offset < 0 && [llength $delays] < 40} {
    set x [um [[$before getBBox] xMin]]
    set y [um [[$before getBBox] yMin]]
    set name ${prefix}_[llength $delays]
    set delay [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$before getName]/A] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    set delay [$block findInst [get_full_name $delay]]
    if {$place} {
      detailed_placement
    }
    set next {}
    foreach cell $clock_delay_cells {
      $delay swapMaster [[ord::get_db] findMaster $cell]
      uplevel #0 $retime
      set trial [balance]
      if {$next eq "" || abs($trial) < abs($next)} {
        set next $trial
        set best $cell
      }
    }
    $delay swapMaster [[ord::get_db] findMaster $best]
    uplevel #0 $retime
    if {abs($next) < abs($offset)} {
      lappend delays $delay
      set offset $next
      set before $delay
      continue
    }

    # no nearer, so the buffer goes again
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {$iterm ne [$delay findITerm Y]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    break
  }
  return $delays
}
