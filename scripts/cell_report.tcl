set design $::env(CHECK_DB)
if {![file readable $design]} {
  error "cell report: cannot read $design"
}
if {$::env(LEVEL) eq "polecat_mtp"} {
  source flow/top_settings.tcl
} else {
  source flow/$::env(LEVEL).settings.tcl
}
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "cell report: $design holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# logic cells by threshold flavour, fill, taps and hardened blocks apart.
# taps count in the utilisation, as in sign-off, and blocks leave the core.
set cells 0
set taps 0
set fill 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spares 0
set spare_area 0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -- [$master getType] {
    CORE_SPACER {
      incr fill
      continue
    }
    CORE_WELLTAP {
      incr taps
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    BLOCK {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    error "cell report: [$master getName] has no threshold flavour"
  }
  if {[odb::dbStringProperty_find $inst spare] ne "NULL"} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr flavour($vt)
}
if {!$cells} {
  error "cell report: $design holds no logic cells"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
# spare cells apart: the flavour counts and the SLVT share are of the
# function's cells, the area and the utilisation include the spares
set spare_placed [odb::dbIntProperty_find $block spare_cells]
if {$spare_placed eq "NULL" || [$spare_placed getValue] != $spares || !$spares} {
  error "cell report: $spares spare cells found, [expr {$spare_placed eq "NULL" ? "none" : [$spare_placed getValue]}] were placed"
}
set function_cells [expr {$cells - $spares}]
set share [expr {100.0 * $flavour(SL) / $function_cells}]
set utilisation [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]

set report [open $::env(CHECK_REPORT) w]
foreach line [list \
  [format "cells %d" $cells] \
  [format "function_cells %d" $function_cells] \
  [format "spare_cells %d" $spares] \
  [format "cells_lvt %d" $flavour(L)] \
  [format "cells_rvt %d" $flavour(R)] \
  [format "cells_slvt %d" $flavour(SL)] \
  [format "slvt_share_pct %.1f" $share] \
  [format "taps %d" $taps] \
  [format "fill_cells %d" $fill] \
  [format "macros %d" $macros] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "spare_area_um2 %.1f" $spare_area] \
  [format "spare_area_pct %.2f" [expr {100.0 * $spare_area / $cell_area}]] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "utilisation_pct %.1f" $utilisation]] {
  puts $line
  puts $report $line
}

# the block's totals, each hardened block counted with the cells of its own report
if {[info exists ::env(BLOCK_CELL_REPORT)]} {
  set channel [open $::env(BLOCK_CELL_REPORT)]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\w+) ([0-9.]+)$} $line -> key value]} {
      error "cell report: unread line '$line' in $::env(BLOCK_CELL_REPORT)"
    }
    set block_figure($key) $value
  }
  close $channel
  foreach key {cells function_cells spare_cells cells_slvt taps fill_cells} {
    if {![info exists block_figure($key)]} {
      error "cell report: no $key in $::env(BLOCK_CELL_REPORT)"
    }
  }
  if {!$macros} {
    error "cell report: a block report is given, but $design holds no hardened block"
  }
  set total_cells [expr {$cells + $macros * $block_figure(cells)}]
  set total_taps [expr {$taps + $macros * $block_figure(taps)}]
  set total_fill [expr {$fill + $macros * $block_figure(fill_cells)}]
  set total_function [expr {$function_cells + $macros * $block_figure(function_cells)}]
  set total_spares [expr {$spares + $macros * $block_figure(spare_cells)}]
  set total_slvt [expr {$flavour(SL) + $macros * $block_figure(cells_slvt)}]
  set block_share [expr {100.0 * $total_slvt / $total_function}]
  foreach line [list \
    [format "block_cells %d" $total_cells] \
    [format "block_function_cells %d" $total_function] \
    [format "block_spare_cells %d" $total_spares] \
    [format "block_cells_and_taps %d" [expr {$total_cells + $total_taps}]] \
    [format "block_instances %d" [expr {$total_cells + $total_taps + $total_fill}]] \
    [format "block_slvt_share_pct %.1f" $block_share]] {
    puts $line
    puts $report $line
  }
  if {$block_share > $slvt_limit_pct} {
    error [format "cell report: SLVT share %.1f%% over the block, over %.1f%%" $block_share $slvt_limit_pct]
  }
}
close $report

if {$share > $slvt_limit_pct} {
  error [format "cell report: SLVT share %.1f%% over %.1f%%" $share $slvt_limit_pct]
}
