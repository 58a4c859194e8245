source [file join [file dirname [info script]] .. flow top_settings.tcl]

set layout $::env(CHECK_DB)
read_db $layout

set block [ord::get_db_block]
lassign [split $signal_layers -] lowest_signal highest_signal
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $lowest_signal] getRoutingLevel]
set highest [[$tech findLayer $highest_signal] getRoutingLevel]
set failures 0
set checks 0

proc check {condition message} {
  global failures checks
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL: $message"
    incr failures
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# die
set die [$block getDieArea]
lassign [box_um $die] die_left die_bottom die_right die_top
check {[$die dx] == [$die dy]} "die is [um [$die dx]] x [um [$die dy]] um, not square"

# tiles
set tiles [tile_instances]
check {[llength $tiles] == $tile_count} "[llength $tiles] instances of $tile_master, not $tile_count"
set columns {}
foreach inst $tiles {
  lappend columns [[$inst getBBox] xMin]
}

# Tiles stand in channels without rows, so they keep off the site grid and
# the floorplan aligns their pins to the tracks instead, checked below.
source [file join [file dirname [info script]] design_checks.tcl]
lassign [macro_problems $block {R0 MY} $tile_halo 0] macros problems
check {$macros == [llength $tiles]} "$macros block instances, [llength $tiles] of them tiles"
foreach problem $problems {
  check 0 $problem
}
set columns [lsort -integer -unique $columns]
check {[llength $columns] == 2} "tiles stand in [llength $columns] columns, not 2"

# orientation
foreach inst $tiles {
  set west [expr {[[$inst getBBox] xMin] == [lindex $columns 0]}]
  set wanted [expr {$west ? "R0" : "MY"}]
  check {[$inst getOrient] eq $wanted} "[$inst getName] is [$inst getOrient], its column wants $wanted"
}

# tile pins on tracks
foreach inst $tiles {
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set layer_name [$layer getName]
    if {![info exists tracks($layer_name)]} {
      set grid [$block findTrackGrid $layer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
      set tracks($layer_name) [dict create vertical $vertical]
      foreach position $positions {
        dict set tracks($layer_name) $position 1
      }
    }
    set box [$iterm getBBox]
    set centre [expr {[dict get $tracks($layer_name) vertical] ? [$box xCenter] : [$box yCenter]}]
    if {![dict exists $tracks($layer_name) $centre]} {
      incr off_track
    }
  }
  check {$off_track == 0} "$off_track pins of [$inst getName] lie off the routing tracks"
}

# channels and margins
proc tiles_at {x} {
  set column {}
  foreach inst [tile_instances] {
    set box [$inst getBBox]
    if {[$box xMin] == $x} {
      lappend column [box_um $box]
    }
  }
  return [lsort -real -index 1 $column]
}
set array_right $die_left
if {[llength $columns] == 2} {
  set west [tiles_at [lindex $columns 0]]
  set east [tiles_at [lindex $columns 1]]
  check {[llength $west] == $tile_rows && [llength $east] == $tile_rows} \
    "columns hold [llength $west] and [llength $east] tiles, not $tile_rows each"
  foreach column [list $west $east] {
    for {set row 1} {$row < [llength $column]} {incr row} {
      set gap [expr {[lindex $column $row 1] - [lindex $column [expr {$row - 1}] 3]}]
      check {$gap > 0 && $gap <= $channel_limit} [format "channel of %.3f um below row %d" $gap $row]
    }
  }
  set gap [expr {[lindex $east 0 0] - [lindex $west 0 2]}]
  check {$gap > 0 && $gap <= $channel_limit} [format "middle channel of %.3f um" $gap]
  for {set row 0} {$row < min([llength $west], [llength $east])} {incr row} {
    check {[lindex $west $row 1] == [lindex $east $row 1]} "row $row differs between the columns"
  }
  set array_right [lindex $east 0 2]
  set margins [list \
    west [expr {[lindex $west 0 0] - $die_left}] \
    south [expr {[lindex $west 0 1] - $die_bottom}] \
    north [expr {$die_top - [lindex $west end 3]}]]
  foreach {side width} $margins {
    check {abs($width - $margin) <= 0.1} [format "%s margin of %.3f um, not %.1f" $side $width $margin]
  }

  # clock pin window
  set middle_channel [list [lindex $west [expr {$tile_rows / 2 - 1}] 3] [lindex $west [expr {$tile_rows / 2}] 1]]
}

# column rows, strip rows and cells
set row_count 0
set strip_count 0
set column_left [um [$die xMax]]
set column_right [um [$die xMin]]
set strip_left [um [$die xMax]]
set strip_right [um [$die xMin]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  if {[string match STRIP_* [$row getName]]} {
    incr strip_count
    set strip_left [expr {min($strip_left, $left)}]
    set strip_right [expr {max($strip_right, $right)}]
    continue
  }
  incr row_count
  check {$left >= $array_right + $channel_width - 0.1} \
    "row [$row getName] starts at $left um, inside the tile array or its channel"
  set column_left [expr {min($column_left, $left)}]
  set column_right [expr {max($column_right, $right)}]
}
check {$row_count > 0} "no rows in the column"
check {$strip_count == $row_count} "$strip_count strip rows for $row_count column rows"
if {$strip_count > 0 && [info exists middle_channel]} {
  set channel_left [lindex $west 0 2]
  set channel_right [lindex $east 0 0]
  check {$strip_left >= $channel_left + $tile_halo && $strip_right <= $channel_right - $tile_halo} \
    [format "strip from %.3f to %.3f um leaves the central channel between the halos" $strip_left $strip_right]
  foreach row [$block getRows] {
    if {[string match STRIP_* [$row getName]]} {
      check {[$row getSiteCount] == $strip_sites && [um [[$row getBBox] xMin]] == $strip_left} \
        "strip row [$row getName] is not $strip_sites sites from $strip_left um"
    }
  }
}
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set in_column [expr {$left >= $column_left && $right <= $column_right}]
  set in_strip [expr {$left >= $strip_left && $right <= $strip_right}]
  if {!$in_column && !$in_strip} {
    incr outside
  }
}
check {$outside == 0} "$outside cells of the top lie outside the column and the strip"

# pins by edge
set rules {
  clk west
  seg_* south
  cand_* north
  reg_* east
  scan_* east
  rst_n east
}
set middle [expr {($die_bottom + $die_top) / 2.0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  check {$edge ne ""} "pin $name has no edge assigned"
  set bpins [$bterm getBPins]
  check {[llength $bpins] > 0} "pin $name is not placed"
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      check {[$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} \
        "pin $name on [$layer getName], outside $signal_layers"
      lassign [box_um $box] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      switch $edge {
        south {
          check {$y0 == $die_bottom && $x >= $column_left && $x <= $column_right} \
            "pin $name at [format {(%.3f, %.3f)} $x $y] is not on the south edge under the column"
        }
        north {
          check {$y1 == $die_top && $x >= $column_left && $x <= $column_right} \
            "pin $name at [format {(%.3f, %.3f)} $x $y] is not on the north edge over the column"
        }
        east {
          check {$x1 == $die_right && abs($y - $middle) <= $east_pin_span / 2} \
            "pin $name at [format {(%.3f, %.3f)} $x $y] is not in the middle of the east edge"
        }
        west {
          set inside [expr {[info exists middle_channel] && $y >= [lindex $middle_channel 0] && $y <= [lindex $middle_channel 1]}]
          check {$x0 == $die_left && $inside} "pin $name at [format {(%.3f, %.3f)} $x $y] is not on the west edge in the middle channel"
        }
      }
    }
  }
}

# layers
check {[$block getMinRoutingLayer] == $lowest && [$block getMaxRoutingLayer] == $highest} \
  "signal routing layers are levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $signal_layers"
set supply_layers_used {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply} {
        lappend supply_layers_used [[$box getTechLayer] getName]
      } else {
        check {$level >= $lowest && $level <= $highest} \
          "signal net [$net getName] has a wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_layers_used [lsort -unique $supply_layers_used]
if {[llength $supply_layers_used] > 0} {
  foreach layer [concat M1 M2 M7 $supply_layers] {
    check {$layer in $supply_layers_used} "the power grid has nothing on $layer"
  }
}

# supply pins and grid
lassign [supply_problems $block] supply_pins problems
check {$supply_pins > 0} "no supply pins"
foreach problem $problems {
  check 0 $problem
}

puts "$checks checks, $failures failed on $layout"
if {$failures > 0} {
  exit 1
}
