set input $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
foreach file [list $input $parasitics] {
  if {![file readable $file]} {
    error "clock report: cannot read $file"
  }
}
set corners [list $corner]
set ::clock_tree_built 1
source flow/open.tcl
read_spef -corner $corner $parasitics

set report [open $::env(CHECK_REPORT) w]
proc tell {text} {
  puts $text
  puts $::report $text
}
set misses 0
proc miss {text} {
  incr ::misses
  tell "miss: $text"
}

# arrivals are the late rising edges at the flip-flops' clock pins, OCV
# derate included, counted from the clock pin. clock gates are no sinks.
set source [get_property [get_ports $clock_port] arrival_max_rise]
if {$source eq "" || $source eq "INF" || $source eq "-INF"} {
  error "clock report: no arrival at the $clock_port port"
}
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set gate 0
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock report: [get_full_name $pin] has no clock arrival"
  }
  lappend arrivals [list [expr {$arrival - $source}] [get_full_name $pin]]
}
if {![llength $arrivals]} {
  error "clock report: no flip-flop clock pin found"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

tell "corner $corner"
tell "flip_flops [llength $arrivals]"
tell [format "insertion_ps %.1f %s" $latest $latest_pin]
tell [format "earliest_ps %.1f %s" $earliest $earliest_pin]
tell [format "skew_ps %.1f" $skew]
if {$latest > $clock_insertion_limit} {
  miss [format "insertion %.1f ps over %.1f ps" $latest $clock_insertion_limit]
}
if {$skew > $clock_skew_limit} {
  miss [format "skew %.1f ps over %.1f ps" $skew $clock_skew_limit]
}
close $report

if {$misses} {
  error "clock report: $misses misses"
}
