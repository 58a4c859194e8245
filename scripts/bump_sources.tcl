source [file join [file dirname [info script]] .. flow top_settings.tcl]

read_libraries
read_db $build/power_grid.odb

set block [ord::get_db_block]
set die_size [um [[$block getDieArea] dx]]
set output $build/bump_sources.toml

# M9 straps of each supply net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}

# feed points under each pad
set half [expr {$bump_pad / 2.0}]
set steps [expr {int(round($bump_pad / $feed_step))}]
set points(VDD) {}
set points(VSS) {}
set failures 0
foreach bump [bump_array $die_size] {
  lassign $bump bump_x bump_y net
  set found 0
  foreach strap $straps($net) {
    lassign $strap x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    if {abs($x - $bump_x) > $half} {
      continue
    }
    for {set k 0} {$k < $steps} {incr k} {
      set y [expr {$bump_y - $half + ($k + 0.5) * $feed_step}]
      if {$y < $y0 || $y > $y1} {
        continue
      }
      lappend points($net) [format {["M9", %.3f, %.3f]} $x $y]
      incr found
    }
  }
  if {$found == 0} {
    puts [format "ERROR: no %s strap under the bump at (%.3f, %.3f)" $net $bump_x $bump_y]
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}

set file [open $output w]
puts $file "# feed points on the M9 straps under the bump pads, written by scripts/bump_sources.tcl"
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  puts $file "  [join $points($net) ",\n  "]"
  puts $file "\]"
}
close $file
puts [format "%d bumps, %d VDD and %d VSS feed points in %s" \
  [llength [bump_array $die_size]] [llength $points(VDD)] [llength $points(VSS)] $output]
