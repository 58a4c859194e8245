source [file join [file dirname [info script]] top_settings.tcl]

read_libraries
read_db $build/scan.odb

set block [ord::get_db_block]
set die_size [um [[$block getDieArea] dx]]
set core [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 strap pairs centred on the bumps
set first_bump [lindex [bump_array $die_size] 0]
proc strap_offset {bump_centre origin pitch} {
  set centre [expr {$bump_centre - $pitch / 4.0}]
  set centre [expr {$centre - floor(($centre - $origin) / $pitch) * $pitch}]
  return [expr {round(($centre - $origin) * 1000) / 1000.0}]
}
set m8_offset [strap_offset [lindex $first_bump 1] [um [$core yMin]] $m8_pitch]
set m9_offset [strap_offset [lindex $first_bump 0] [um [$core xMin]] $m9_pitch]

# The strip in the central channel gets a VDD strap a quarter pitch left of
# its middle and a VSS strap a quarter pitch right of it.
lassign [strip_span] strip_left strip_right
set strip_middle [expr {($strip_left + $strip_right) / 2.0}]
set m7_offset [expr {$strip_middle - $m7_pitch / 4.0 - $m7_width / 2.0 - [um [$core xMin]]}]
set m7_offset [expr {$m7_offset - floor($m7_offset / $m7_pitch) * $m7_pitch}]
set m7_offset [expr {round($m7_offset * 1000) / 1000.0}]

# Rails in the column join the M7 straps through stacked vias. The column
# has no M5 or M6 straps, since those would run on through the channels.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset $m7_offset -snap_to_grid -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -offset $m9_offset -starts_with POWER

# The default V6 and V8 arrays break the deck's cut spacing, so both get a
# wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# tile straps to M7
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE -halo $tile_halo
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/power_grid.odb
write_def $build/power_grid.def

# summary
set report [open $build/reports/power_grid.txt w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  array unset straps
  array unset widths
  array unset vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        incr vias([[$via getBottomLayer] getName]-[[$via getTopLayer] getName])
        continue
      }
      set layer [[$box getTechLayer] getName]
      incr straps($layer)
      set widths($layer) [um [expr {min([$box getDX], [$box getDY])}]]
    }
  }
  foreach layer [lsort [array names straps]] {
    puts $report [format "%s %s shapes %d width_um %.3f" $name $layer $straps($layer) $widths($layer)]
  }
  foreach pair [lsort [array names vias]] {
    puts $report [format "%s via %s %d" $name $pair $vias($pair)]
  }
}
close $report
