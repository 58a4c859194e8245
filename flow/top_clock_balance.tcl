# Arrivals at SS. A tile's registers end by the insertion that its Liberty
# gives at the slew on its pin, and start the tile's own skew earlier. The
# view is written with the late derate taken out, so the derate of the
# constraints goes back on here: without it the tiles' registers came 6 ps
# earlier than in flat timing.
proc late_derate {} {
  set derate 1.0
  foreach sdc $::sdc_files {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    regexp {set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)} $text -> derate
  }
  return $derate
}
# The tile's skew at SS with derates, from its clock report (TILE_CLOCK_REPORT,
# the skew_ps line of scripts/clock_report.tcl), which flat timing gave
# alike (15.2 ps both, scratch build s7).
proc tile_register_spread {} {
  if {![info exists ::env(TILE_CLOCK_REPORT)] || ![file readable $::env(TILE_CLOCK_REPORT)]} {
    error "clock balance: TILE_CLOCK_REPORT names no readable clock report of the tile"
  }
  set channel [open $::env(TILE_CLOCK_REPORT)]
  set text [read $channel]
  close $channel
  if {![regexp -line {^corner slow$} $text] || ![regexp -line {^skew_ps ([0-9.]+)$} $text -> skew]} {
    error "clock balance: $::env(TILE_CLOCK_REPORT) gives no skew at the slow corner"
  }
  return $skew
}
proc tile_arrivals {} {
  set arrivals {}
  foreach tile [tile_instances] {
    set pin [get_pins [$tile getName]/$::clock_port]
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
  return $arrivals
}
proc tile_window {} {
  set derate [late_derate]
  set ends {}
  foreach entry [tile_arrivals] {
    lassign $entry arrival slew
    lappend ends [expr {$arrival + $derate * [liberty_insertion $::tile_lib $slew]}]
  }
  return [list [expr {[tcl::mathfunc::min {*}$ends] - [tile_register_spread]}] [tcl::mathfunc::max {*}$ends]]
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
proc column_window {} {
  set arrivals [column_arrivals]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# centre of the column's registers less the centre of the tiles'
proc balance {} {
  return [expr {[mean [column_window]] - [mean [tile_window]]}]
}

# The column's branch from the clock net: the delay cells of the chain, in
# order, and the root of the column's tree behind them.
proc column_chain {head prefix} {
  set chain {}
  set inst $head
  while {[string match ${prefix}_* [$inst getName]]} {
    lappend chain $inst
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "[$inst getName] drives [llength $loads] cells, not the next stage of the column's branch"
    }
    set inst [lindex $loads 0]
  }
  return [list $chain $inst]
}
proc output_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  error "[$inst getName] has no output"
}
# The head of the chain loads the clock net that also feeds the trunk, so
# the root's output is taken against the tile pins.
proc column_lead {root} {
  return [expr {[output_arrival $root] - [mean [lmap entry [tile_arrivals] {lindex $entry 0}]]}]
}
proc set_masters {chain cells} {
  foreach inst $chain cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
}

# A stage goes in behind the chain, ahead of the root, or the last one goes.
proc add_stage {chain root prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set name ${prefix}_$index
  set box [$root getBBox]
  set pin [get_pins [$root getName]/A]
  set inst [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $pin \
    -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name $name -net_name ${name}_net]
  return [concat $chain [$block findInst [get_full_name $inst]]]
}
proc remove_stage {chain} {
  set inst [lindex $chain end]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {$iterm ne [$inst findITerm Y]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [lrange $chain 0 end-1]
}

# The chain's delay is set by arithmetic on the root's output: the column
# has to move by the balance, so the root's output has to arrive that much
# later against the tile pins. The stage count is the least whose range covers the aim, at least
# clock_column_stages, and each stage's master is then chosen in turn among
# the delay cells until no change comes nearer. Returns the chain.
proc match_column {head prefix retime} {
  global clock_delay_cells clock_column_stages
  lassign [column_chain $head $prefix] chain root
  set offset [balance]
  set aim [expr {[column_lead $root] - $offset}]
  set uniform {}
  set direction 0
  for {set round 0} {$round < 8} {incr round} {
    set uniform {}
    foreach cell $clock_delay_cells {
      set_masters $chain [lrepeat [llength $chain] $cell]
      lappend uniform [list [column_lead $root] $cell]
    }
    set uniform [lsort -real -index 0 $uniform]
    set early [lindex $uniform 0 0]
    set late [lindex $uniform end 0]
    if {[llength $chain] < $clock_column_stages || ($late < $aim && $direction >= 0)} {
      set chain [add_stage $chain $root $prefix]
      set direction 1
    } elseif {[llength $chain] > $clock_column_stages && $early > $aim && $direction <= 0} {
      set chain [remove_stage $chain]
      set direction -1
    } else {
      break
    }
    uplevel #0 $retime
  }
  set best {}
  foreach entry $uniform {
    if {$best eq "" || abs([lindex $entry 0] - $aim) < abs([lindex $best 0] - $aim)} {
      set best $entry
    }
  }
  set cells [lrepeat [llength $chain] [lindex $best 1]]
  set error [expr {[lindex $best 0] - $aim}]
  set_masters $chain $cells
  for {set sweep 0} {$sweep < 4} {incr sweep} {
    set changed 0
    for {set stage 0} {$stage < [llength $chain]} {incr stage} {
      foreach cell $clock_delay_cells {
        set trial [lreplace $cells $stage $stage $cell]
        set_masters $chain $trial
        set trial_error [expr {[column_lead $root] - $aim}]
        if {abs($trial_error) < abs($error) - 0.05} {
          set cells $trial
          set error $trial_error
          set changed 1
        }
      }
      set_masters $chain $cells
    }
    if {!$changed} {
      break
    }
  }
  set_masters $chain $cells
  uplevel #0 $retime
  puts [format "column balance: %.1f ps to move, %d delay stages %s, %.1f ps from the aim at the root" \
    [expr {-$offset}] [llength $chain] $cells $error]
  return $chain
}
