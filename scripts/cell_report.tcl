set design $::env(CHECK_DB)
if {![file readable $design]} {
  error "cell report: cannot read $design"
}
source flow/$::env(LEVEL).settings.tcl
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "cell report: $design holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# logic cells by threshold flavour, fill and taps apart. taps count in the
# utilisation, as in sign-off.
set cells 0
set taps 0
set fill 0
set cell_area 0.0
set tap_area 0.0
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
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    error "cell report: [$master getName] has no threshold flavour"
  }
  incr flavour($vt)
}
if {!$cells} {
  error "cell report: $design holds no logic cells"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set share [expr {100.0 * $flavour(SL) / $cells}]
set utilisation [expr {100.0 * ($cell_area + $tap_area) / $core_area}]

set report [open $::env(CHECK_REPORT) w]
foreach line [list \
  [format "cells %d" $cells] \
  [format "cells_lvt %d" $flavour(L)] \
  [format "cells_rvt %d" $flavour(R)] \
  [format "cells_slvt %d" $flavour(SL)] \
  [format "slvt_share_pct %.1f" $share] \
  [format "taps %d" $taps] \
  [format "fill_cells %d" $fill] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "utilisation_pct %.1f" $utilisation]] {
  puts $line
  puts $report $line
}
close $report

if {$share > $slvt_limit_pct} {
  error [format "cell report: SLVT share %.1f%% over %.1f%%" $share $slvt_limit_pct]
}
