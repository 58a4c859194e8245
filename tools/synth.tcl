set design $::env(DESIGN)
set out $::env(OUT_DIR)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# slow corner, all three threshold flavours, with the kit's LEF for wires
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port

# registers as written, each storing its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the named files, then every other module from the file of its own name
read_rtl -top $design -ignore_assertions -library_dir $::env(RTL_DIR) $::env(RTL_FILES)
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
set_reset_inputs $::env(RESETS)

foreach sdc $::env(SDC_FILES) {
  read_sdc -read_dir /opt/signoff $sdc
}

# port budgets count from the registers' clock, not from the clock pin
set_clock_latency 0 [all_clocks]

# a late derate 5% over the layout's leaves room for what the scan swap and
# placement add to each path
set_timing_derate -late -cell_delay 1.10

synthesize -effort high -seed 0

write_netlist $out/$design.v
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt

# counts by threshold flavour, black boxes apart
set total 0
set boxes 0
set area 0.0
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $::env(BLACKBOXES)} {
    incr boxes
    continue
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr flavour($vt)
  }
}
set summary [open $out/reports/synth_summary.txt w]
puts $summary [format "cells %d" $total]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "cells_lvt %d" $flavour(L)]
puts $summary [format "cells_rvt %d" $flavour(R)]
puts $summary [format "cells_slvt %d" $flavour(SL)]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $flavour(SL) / max($total, 1)}]]
puts $summary [format "black_boxes %d" $boxes]
close $summary
