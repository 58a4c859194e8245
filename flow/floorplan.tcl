set input $::env(BUILD_DIR)/synth/$::env(LEVEL).v
source flow/open.tcl

# row site
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set row_site $found
  }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]

# synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core inside the fixed die, on whole rows and sites
set m $core_margin
set rows [expr {int(floor(($die_height - 2.0 * $m) / $row_height + 1e-6))}]
set sites [expr {int(floor(($die_width - 2.0 * $m) / $site_width + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
if {abs($core_height + 2.0 * $m - $die_height) > 1e-6 || abs($core_width + 2.0 * $m - $die_width) > 1e-6} {
  error [format "die %.3f x %.3f um is no whole number of rows and sites inside a %.3f um margin" \
    $die_width $die_height $m]
}
set start_utilisation [expr {$cell_area / ($core_width * $core_height)}]
puts [format "floorplan: cells %.3f um2 fill %.2f%% of the core, planned %.2f%%" \
  $cell_area [expr {100.0 * $start_utilisation}] [expr {100.0 * $utilisation}]]
if {abs($start_utilisation - $utilisation) > $utilisation_tolerance} {
  error [format "starting utilisation %.2f%% is more than %.0f point from %.0f%%" \
    [expr {100.0 * $start_utilisation}] [expr {100.0 * $utilisation_tolerance}] [expr {100.0 * $utilisation}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pins spread evenly along their edges, in the order of the settings
set die [$block getDieArea]
set die_box(left) [expr {double([$die xMin]) / $dbu}]
set die_box(bottom) [expr {double([$die yMin]) / $dbu}]
set die_box(right) [expr {double([$die xMax]) / $dbu}]
set die_box(top) [expr {double([$die yMax]) / $dbu}]
foreach {edge patterns} $pin_edges {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} {
      error "no port matches $pattern on the $edge edge"
    }
    lappend names {*}$found
  }
  if {$edge in {top bottom}} {
    set low [expr {$die_box(left) + $pin_corner_space}]
    set high [expr {$die_box(right) - $pin_corner_space}]
  } else {
    set low [expr {$die_box(bottom) + $pin_corner_space}]
    set high [expr {$die_box(top) - $pin_corner_space}]
  }
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    if {$edge eq "bottom"} {
      set location [list $along $die_box(bottom)]
    } elseif {$edge eq "top"} {
      set location [list $along $die_box(top)]
    } elseif {$edge eq "right"} {
      set location [list $die_box(right) $along]
    } else {
      set location [list $die_box(left) $along]
    }
    place_pin -pin_name $name -layer $pin_layer($edge) -location $location -force_to_die_boundary
    incr index
  }
}

# every signal port must have found its edge
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    error "port [get_full_name $port] is on no edge of the settings"
  }
}

# floorplan figures
file mkdir $build/reports
set figures [open $build/reports/floorplan.txt w]
puts $figures [format "cell_area_um2 %.3f" $cell_area]
puts $figures [format "core_um %.3f %.3f" $core_width $core_height]
puts $figures [format "die_um %.3f %.3f" $die_width $die_height]
puts $figures [format "utilisation_pct %.2f" [expr {100.0 * $start_utilisation}]]
puts $figures [format "aspect %.4f" [expr {$die_width / $die_height}]]
close $figures

write_db $build/floorplan.odb
write_def $build/floorplan.def
