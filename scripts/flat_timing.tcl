source [file join [file dirname [info script]] .. flow top_settings.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set report_file $::env(FLAT_REPORT)
if {$mode ni {func shift}} {
  error "flat timing: no mode $mode"
}
if {$corner ni {slow typical fast}} {
  error "flat timing: no corner $corner"
}
set mode_sdc [list $::env(FLAT_SDC) constraints/$top_name.drivers.sdc]
foreach file [list $tech_lef {*}$cell_lefs {*}$::env([string toupper $corner]_LIB_FILES) \
  $tile_netlist $tile_spef $top_netlist $top_spef {*}$mode_sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    error "flat timing: cannot read $file"
  }
}

# Both levels' final netlists, linked with the hierarchy kept, so that the
# tile's parasitics go to each copy under its instance name.
set_thread_count $thread_count
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier $top_name

set ::clock_tree_built 1
foreach sdc $mode_sdc {
  read_sdc_checked $sdc
}
# the linker names each copy of the tile's module after its instance
set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
  set cell [get_cells -quiet u_tile_$index]
  if {![llength $cell] || ![string match ${tile_master}* [get_property $cell ref_name]] \
    || ![get_property $cell is_hierarchical]} {
    error "flat timing: u_tile_$index is no linked copy of $tile_master"
  }
  lappend tiles u_tile_$index
}
foreach tile $tiles {
  read_spef -corner $corner -path $tile $tile_spef
}
read_spef -corner $corner $top_spef

# Every driver with a load carries parasitics. Tie cells and outputs that
# drive nothing have no wire to extract.
set annotation [file rootname $report_file]_unannotated.txt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set listed 0
set missing {}
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set listed 1
    continue
  }
  if {!$listed || $line eq "" || [string match Found* $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {![llength $pin]} {
    error "flat timing: unannotated driver $line is not a pin of the design"
  }
  set cell [get_cells -of_objects $pin]
  if {[string match TIE* [get_property $cell ref_name]]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    lappend missing $line
  }
}
close $channel
if {!$listed} {
  error "flat timing: the annotation report in $annotation has no count"
}
if {[llength $missing]} {
  error "flat timing: [llength $missing] loaded drivers have no parasitics, such as [lindex $missing 0]"
}

# slack
set report [open $report_file w]
proc tell {text} {
  puts $text
  puts $::report $text
}
set misses 0
proc miss {text} {
  incr ::misses
  tell "miss: $text"
}

# path details
proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "flat timing: $what is not a number: '$value'"
  }
  return $value
}
proc picoseconds {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.1f $value]
}
proc level {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return top
}

# Launch and capture are clock arrivals at the registers' clock pins as the
# check uses them. A port has no clock pin, and the path delay exceptions
# ignore clock latency, so those fields read none. A path from a port is
# counted from the port's own arrival. Skew is taken before the removal of
# clock reconvergence pessimism, which the full path report gives.
set rising {}
foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
  dict set rising [get_full_name $pin] 1
}
proc describe {label rank end side} {
  set start_pin [get_property $end startpoint]
  set start [get_full_name $start_pin]
  set finish [get_full_name [get_property $end endpoint]]
  set slack [number [get_property $end slack] "the slack of the path to $finish"]
  set points [get_property $end points]
  if {[llength $points] < 2} {
    error "flat timing: the path to $finish has [llength $points] points"
  }
  if {[get_full_name [get_property [lindex $points 0] pin]] ne $start
    || [get_full_name [get_property [lindex $points end] pin]] ne $finish} {
    error "flat timing: the points of the path from $start do not run to $finish"
  }

  set arrival [number [get_property [lindex $points 0] arrival] "the arrival at $start"]
  if {[get_property $start_pin is_port]} {
    set launch none
    set origin $arrival
  } else {
    set clock_pins {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
    if {[llength $clock_pins] != 1} {
      error "flat timing: $start is launched by [llength $clock_pins] register clock pins"
    }
    set clock_pin [lindex $clock_pins 0]
    set clock_name [get_full_name $clock_pin]
    if {![dict exists $::rising $clock_name] || [llength [get_property $clock_pin clocks]] != 1} {
      error "flat timing: $clock_name is no rising-edge register pin of a single clock"
    }
    set launch [number [get_property $clock_pin arrival_${side}_rise] "the clock arrival at $clock_name"]
    if {$arrival <= $launch} {
      error "flat timing: $start switches before its clock arrives at $clock_name"
    }
    set origin $launch
  }

  if {[$end is_check]} {
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL"} {
      error "flat timing: the check at $finish has no capture clock path"
    }
    set check_pin [get_full_name [get_property $end endpoint_clock_pin]]
    set clock_name [get_full_name [get_property $clock_path pin]]
    if {$clock_name ne $check_pin} {
      error "flat timing: the capture clock of $finish ends at $clock_name, not at $check_pin"
    }
    set capture [number [get_property $clock_path arrival] "the clock arrival at $clock_name"]
  } elseif {[$end is_output_delay] || [$end is_path_delay]} {
    set capture none
  } else {
    error "flat timing: the path to $finish ends in no check, output delay or path delay"
  }
  if {$launch eq "none" || $capture eq "none"} {
    set skew none
  } else {
    set skew [expr {$capture - $launch}]
  }

  # A point at a cell's output follows a cell arc, any other point a wire.
  set previous $origin
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set largest -1.0
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set time [number [get_property $point arrival] "the arrival at $name"]
    set delay [expr {$time - $previous}]
    set previous $time
    if {$index == 0 && $launch eq "none"} {
      incr index
      continue
    }
    incr index
    if {[get_property $pin is_port]} {
      if {[get_property $pin direction] ne "output"} {
        error "flat timing: input port $name is inside the path to $finish"
      }
      set arc wire
      set master port
    } else {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      switch [get_property $pin direction] {
        output {
          set arc cell
        }
        input {
          set arc wire
        }
        default {
          error "flat timing: $name on the path to $finish is neither input nor output"
        }
      }
    }
    if {$arc eq "cell"} {
      incr cells
      set cell_delay [expr {$cell_delay + $delay}]
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
    if {$delay > $largest} {
      set largest $delay
      set largest_pin $name
      set largest_master $master
      set largest_arc $arc
    }
  }
  if {$largest < 0} {
    error "flat timing: the path to $finish has no stage"
  }

  set from [level $start]
  set to [level $finish]
  if {$from eq $to} {
    set crossing [expr {$from eq "top" ? "top" : "tile"}]
  } elseif {$from eq "top"} {
    set crossing top-to-tile
  } elseif {$to eq "top"} {
    set crossing tile-to-top
  } else {
    set crossing tile-to-tile
  }

  set fields [list slack_ps [format %.1f $slack] start $start end $finish \
    launch_clock_ps [picoseconds $launch] capture_clock_ps [picoseconds $capture] skew_ps [picoseconds $skew] \
    data_ps [format %.1f [expr {$previous - $origin}]] cells $cells \
    cell_ps [format %.1f $cell_delay] wire_ps [format %.1f $wire_delay] \
    largest_stage_ps [format %.1f $largest] largest_stage_pin $largest_pin \
    largest_stage_cell $largest_master largest_stage_arc $largest_arc crosses $crossing]
  return "${label}_path $rank [join $fields]"
}

tell "mode $mode"
tell "corner $corner"
tell "cells [llength [get_cells -hierarchical *]]"
foreach {side label} {max setup min hold} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    error "flat timing: no $label path is timed"
  }
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0]]
  tell [format "%s_wns_ps %.1f" $label $worst]
  tell [format "%s_tns_ps %.1f" $label [total_negative_slack -$side]]
  tell [format "%s_failing_endpoints %d" $label $failing]
  if {$worst < 0} {
    miss [format "%s slack %.1f ps in %s mode at %s, %d endpoints failing" $label $worst $mode $corner $failing]
  }
  set rank 0
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4] {
    tell [describe $label [incr rank] $end $side]
  }
}
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file rootname $report_file]_paths.txt

# Clock arrivals are the late rising edges at the registers' clock pins,
# derates included, counted from the clock's port. Clock gates are no sinks.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "flat timing: [get_full_name $pin] has no clock arrival"
  }
  return $value
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source($name) [arrival [get_property $clock sources]]
  set sinks($name) {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "flat timing: [get_full_name $pin] is clocked by [llength $clocks] clocks"
  }
  set name [get_name [lindex $clocks 0]]
  lappend sinks($name) [list [expr {[arrival $pin] - $source($name)}] [get_full_name $pin]]
}

# block: every register from its clock's port, with the mean in a file of its own
set insertion [open [file rootname $report_file]_insertion.txt w]
foreach name [lsort [array names sinks]] {
  if {![llength $sinks($name)]} {
    error "flat timing: no register is clocked by $name"
  }
  set sorted [lsort -real -index 0 $sinks($name)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  puts $insertion [format "%s registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" $name [llength $sorted] \
    $earliest [expr {$total / [llength $sorted]}] $latest]
  tell [format "%s_registers %d" $name [llength $sorted]]
  tell [format "%s_insertion_ps %.1f %s" $name $latest $latest_pin]
  tell [format "%s_earliest_ps %.1f %s" $name $earliest $earliest_pin]
  tell [format "%s_skew_ps %.1f" $name $skew]
  if {$latest > $block_insertion_limit} {
    miss [format "%s insertion %.1f ps from the block pin, over %d ps" $name $latest $block_insertion_limit]
  }
  if {$skew > $block_skew_limit} {
    miss [format "%s skew %.1f ps over the block, over %d ps" $name $skew $block_skew_limit]
  }
}

close $insertion

# tiles: the top's tree to each clock pin, and each tile's own tree behind it
set pin_arrivals {}
foreach tile $tiles {
  set pin_arrival [expr {[arrival [get_pins $tile/$clock_port]] - $source($clock_port)}]
  lappend pin_arrivals $pin_arrival
  set own {}
  foreach entry $sinks($clock_port) {
    lassign $entry value name
    if {[string match $tile/* $name]} {
      lappend own [expr {$value - $pin_arrival}]
    }
  }
  if {![llength $own]} {
    error "flat timing: no register of $tile is clocked by $clock_port"
  }
  set own [lsort -real $own]
  set latest [lindex $own end]
  set skew [expr {$latest - [lindex $own 0]}]
  tell [format "%s pin_ps %.1f registers %d insertion_ps %.1f skew_ps %.1f" $tile $pin_arrival [llength $own] $latest $skew]
  if {$pin_arrival > $top_insertion_limit} {
    miss [format "%s clock pin reached after %.1f ps, over %d ps" $tile $pin_arrival $top_insertion_limit]
  }
  if {$latest > $tile_insertion_limit} {
    miss [format "%s insertion %.1f ps from its pin, over %d ps" $tile $latest $tile_insertion_limit]
  }
  if {$skew > $tile_skew_limit} {
    miss [format "%s skew %.1f ps, over %d ps" $tile $skew $tile_skew_limit]
  }
}
set pin_arrivals [lsort -real $pin_arrivals]
tell [format "tile_pin_spread_ps %.1f" [expr {[lindex $pin_arrivals end] - [lindex $pin_arrivals 0]}]]
close $report

if {$misses} {
  error "flat timing: $misses misses"
}
