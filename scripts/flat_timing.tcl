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
if {$corner ni {slow fast}} {
  error "flat timing: no corner $corner"
}
set mode_sdc [list constraints/$top_name.$mode.sdc constraints/$top_name.drivers.sdc]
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
  read_sdc $sdc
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
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    tell [format "%s_path %.1f %s %s" $label [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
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

# block: every register from its clock's port
foreach name [lsort [array names sinks]] {
  if {![llength $sinks($name)]} {
    error "flat timing: no register is clocked by $name"
  }
  set sorted [lsort -real -index 0 $sinks($name)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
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
  error "flat timing: $misses clock misses"
}
