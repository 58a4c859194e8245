source [file join [file dirname [info script]] design_checks.tcl]

set view $::env(CHECK_VIEW)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set report_file $::env(CHECK_REPORT)
set sdc_files $::env(CHECK_SDC)
if {$view ni {model netlist flat macro}} {
  error "model check: no view $view"
}
if {$mode ni {func shift}} {
  error "model check: no mode $mode"
}
if {$corner ni {slow typical fast}} {
  error "model check: no corner $corner"
}
if {$side ni {max min}} {
  error "model check: no side $side"
}
set inputs [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env([string toupper $corner]_LIB_FILES) {*}$sdc_files]
foreach name {MODEL_NETLIST MODEL_LIB MODEL_LEF TILE_NETLIST TILE_SPEF TILE_CORNER_LIB TILE_LEF TOP_NETLIST TOP_SPEF} {
  if {[info exists ::env($name)]} {
    set $name $::env($name)
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    error "model check: cannot read $file"
  }
}

# libraries of the corner
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# design of the view
switch $view {
  model {
    read_lef $MODEL_LEF
    read_liberty -corner $corner $MODEL_LIB
    read_verilog $MODEL_NETLIST
    link_design [file rootname [file tail $MODEL_NETLIST]]
  }
  netlist {
    read_verilog $TILE_NETLIST
    link_design [file rootname [file tail $TILE_NETLIST]]
  }
  flat {
    read_verilog $TILE_NETLIST
    read_verilog $TOP_NETLIST
    link_design -hier [file rootname [file tail $TOP_NETLIST]]
  }
  macro {
    read_lef $TILE_LEF
    read_liberty -corner $corner $TILE_CORNER_LIB
    read_verilog $TOP_NETLIST
    link_design [file rootname [file tail $TOP_NETLIST]]
  }
}

# The model has no registers to average, so the port delays are taken from
# the clock edge in every view. The clocks are propagated after reading.
set ::clock_tree_built 0
foreach sdc $sdc_files {
  read_sdc_checked $sdc
}
set_propagated_clock [all_clocks]

# parasitics, the tile's for each copy of it in the flat view
set tiles {}
if {$view in {flat macro}} {
  set master [file rootname [file tail [expr {$view eq "flat" ? $TILE_NETLIST : $TILE_LEF}]]]
  foreach cell [get_cells *] {
    if {[string match $master* [get_property $cell ref_name]]} {
      lappend tiles [get_full_name $cell]
    }
  }
  set tiles [lsort -dictionary $tiles]
  if {![llength $tiles]} {
    error "model check: the top holds no tile"
  }
}
switch $view {
  netlist {
    read_spef -corner $corner $TILE_SPEF
  }
  flat {
    foreach tile $tiles {
      read_spef -corner $corner -path $tile $TILE_SPEF
    }
    read_spef -corner $corner $TOP_SPEF
  }
  macro {
    read_spef -corner $corner $TOP_SPEF
  }
}

proc slack_text {value} {
  if {$value eq "INF" || ([string is double -strict $value] && abs($value) > 1e6)} {
    return inf
  }
  if {![string is double -strict $value]} {
    error "model check: slack '$value' is not a number"
  }
  return [format %.2f $value]
}

# the worst path's kind of check, for the exceptions that a model can't hold
proc path_kind {port direction} {
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  set kind none
  foreach end [find_timing_paths $from $port -path_delay $::side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set kind [expr {[$end is_path_delay] ? "path_delay" : "check"}]
    }
  }
  return $kind
}

set report [open $report_file w]
puts $report "view $view"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "side $side"

# ports of the design, but for the clocks
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
if {$view ne "macro"} {
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_sources} {
      puts $report "port $name $direction clock"
      continue
    }
    set slack [slack_text [get_property $port slack_$side]]
    puts $report "port $name $direction $slack [path_kind $port $direction]"
    incr count
  }
  puts $report "ports $count"
}

# Tile pins. In the flat view a tile pin is hierarchical, so its slack is the
# worst over the leaf pins on the tile side of it, the loads inside the tile
# for an input and the loads outside it for an output.
proc tile_side {pin tile} {
  set name [get_full_name $pin]
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets $name]
    set inside 1
  } else {
    set net [get_nets -of_objects $pin]
    set inside 0
  }
  set loads {}
  foreach load [get_pins -of_objects $net] {
    set load_name [get_full_name $load]
    if {$load_name eq $name || [get_property $load direction] ne "input"} {
      continue
    }
    if {[string match $tile/* $load_name] != $inside || [get_property $load is_hierarchical]} {
      continue
    }
    lappend loads $load
  }
  return $loads
}

if {[llength $tiles]} {
  set count 0
  set compared 0
  foreach tile $tiles {
    set checked {}
    foreach pin [get_pins $tile/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {$view eq "macro"} {
        if {[llength [get_property $pin clocks]]} {
          puts $report "pin $name $direction clock"
          continue
        }
        set slack [get_property $pin slack_$side]
      } else {
        set loads [tile_side $pin $tile]
        if {![llength $loads]} {
          puts $report "pin $name $direction unloaded"
          continue
        }
        set clocked 0
        foreach load $loads {
          if {[llength [get_property $load clocks]]} {
            set clocked 1
          }
        }
        if {$clocked} {
          puts $report "pin $name $direction clock"
          continue
        }
        set slack INF
        foreach load $loads {
          set value [get_property $load slack_$side]
          if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
            set slack $value
          }
        }

        # the first timed pin of each direction against a search through the pin
        if {$slack ne "INF" && $direction ni $checked} {
          lappend checked $direction
          set through [get_property [find_timing_paths -through $pin -path_delay $side] slack]
          if {abs($through - $slack) > 0.05} {
            error "model check: $name has slack $slack on its tile side and $through through it"
          }
          incr compared
        }
      }
      puts $report "pin $name $direction [slack_text $slack]"
      incr count
    }
  }
  puts $report "pins $count"
  if {$view eq "flat"} {
    puts $report "pins_checked_through $compared"
  }
}
close $report
puts "model check: $view in mode $mode at $corner, side $side, written to $report_file"
