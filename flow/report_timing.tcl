set input $::env(BUILD_DIR)/placed.odb
source flow/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# every endpoint constrained in functional mode
set constrained [with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}]
puts -nonewline $unconstrained
if {!$constrained || [string trim $unconstrained] ne ""} {
  set count "some"
  regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $unconstrained -> count
  error "$count unconstrained endpoints in functional mode, listed above"
}

# setup at SS with ideal clocks, the 20 worst endpoints in full
set worst [worst_slack -max]
set total [total_negative_slack -max]
set ends [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $build/reports/place_paths.txt

# placed cells by threshold flavour, taps apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set area 0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $build/reports/place_timing.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "taps %d" $taps]
puts $summary [format "utilisation_pct %.1f" [expr {100.0 * $area / $core_area}]]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $flavour(SL) / max($cells, 1)}]]
puts $summary [format "worst_slack_ps %.1f" $worst]
puts $summary [format "tns_ps %.1f" $total]
puts $summary [format "failing_endpoints %d" $failing]
foreach end $ends {
  puts $summary [format "path %.1f %s %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $summary
