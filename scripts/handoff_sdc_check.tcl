set session $::env(CHECK_SESSION)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set sdc_files $::env(CHECK_SDC)
set report_file $::env(CHECK_REPORT)
set macro_lib [expr {[info exists ::env(CHECK_MACRO_LIB)] ? $::env(CHECK_MACRO_LIB) : ""}]
set macro_lef [expr {[info exists ::env(CHECK_MACRO_LEF)] ? $::env(CHECK_MACRO_LEF) : ""}]
if {$session ni {flow helper plain}} {
  error "constraint check: no session $session"
}
if {$corner ni {slow typical fast}} {
  error "constraint check: no corner $corner"
}
set design [expr {$session eq "flow" ? $::env(CHECK_DB) : $::env(CHECK_NETLIST)}]
foreach file [list $design $spef {*}$sdc_files {*}$::env([string toupper $corner]_LIB_FILES) {*}$macro_lib {*}$macro_lef] {
  if {![file readable $file] || [file size $file] == 0} {
    error "constraint check: cannot read $file"
  }
}

# design and libraries of the corner
if {$session eq "flow"} {
  set_thread_count $::env(THREADS)
  read_db $design
}
foreach lib [list {*}$::env([string toupper $corner]_LIB_FILES) {*}$macro_lib] {
  read_liberty $lib
}
if {$session ne "flow"} {
  read_verilog $design
  link_design $::env(CHECK_MODULE)
}

# The project's constraints source the sign-off helper. They are read with
# the clock tree built and after the parasitics, as sign-off reads them, and
# the parasitics are read again after them, because a load set after the
# parasitics is timed wrongly until then.
if {$session in {flow helper}} {
  read_spef $spef
  set ::clock_tree_built 1
}

# The hand-off constraints are read with no file to source, and any message
# of the reading stops the session.
if {$session eq "plain"} {
  rename source {}
  proc source {args} {
    error "source $args: a hand-off constraint file may source nothing"
  }
}

# the timer's capture of messages returns an error as its value, so the
# reading is caught inside it
foreach sdc $sdc_files {
  set failed [with_output_to_variable messages [list catch [list read_sdc $sdc] ::read_result]]
  puts -nonewline $messages
  if {$failed ne "0"} {
    error "constraint check: $sdc stopped: $::read_result"
  }
  foreach line [split $messages \n] {
    if {[regexp {not found|does nothing|names nothing} $line]
      || ($session eq "plain" && [regexp -nocase {warning|error} $line])} {
      error "constraint check: $sdc gave a message: $line"
    }
  }
}
read_spef $spef

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "constraint check: $what is not a number: '$value'"
  }
  return [format %.2f $value]
}

set report [open $report_file w]
puts $report "session $session"
puts $report "corner $corner"

# The hand-off file takes one reference pin a clock for all corners, where
# the helper takes the one nearest the mean arrival at this corner alone, so
# their budgets differ by the two pins' clock arrivals here: the late ones
# for setup and the early ones for hold. Both pins' arrivals are written
# down, as the helper measures them.
proc clock_arrivals {clock full} {
  worst_slack -max
  set pin [get_pins $full]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
        lappend found [format %.2f [expr {1e12 * $time}]]
      }
    }
  }
  if {[llength $found] != 2} {
    error "constraint check: no single rising arrival of $clock at $full: $found"
  }
  return $found
}
if {$session eq "helper"} {
  # the pins that the helper gave the project's constraints, as the timer
  # writes them back out
  set written [file rootname $report_file].written.sdc
  write_sdc -no_timestamp $written
  set own_pins {}
  set channel [open $written]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set own_pins $clock $pin
    }
  }
  if {![dict size $own_pins]} {
    error "constraint check: $written gives no reference pin"
  }
  set channel [open $::env(CHECK_HANDOFF_SDC)]
  set text [read $channel]
  close $channel
  set references [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text]
  if {![llength $references]} {
    error "constraint check: $::env(CHECK_HANDOFF_SDC) names no reference pin"
  }
  set seen {}
  foreach {match clock pin} $references {
    if {$clock in $seen} {
      continue
    }
    lappend seen $clock
    set own [dict get $own_pins $clock]
    puts $report "reference $clock [clock_arrivals $clock $pin] [clock_arrivals $clock $own]"
  }
}
foreach {side label} {max setup min hold} {
  puts $report "${label}_wns_ps [number [worst_slack -$side] "worst $label slack"]"
  puts $report "${label}_failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0]]"
}

# Every port's worst slack and its budget as timed, the arrival at an input
# port or the required time at an output port (the arrival there and the
# slack), either from the reference pin. One search a side for all outputs and one for all inputs keeps the
# session short. The worst path of each endpoint is taken, and an input's is
# the worst of those that start at it.
set worst {}
foreach side {max min} {
  foreach {direction option ports point} {input -from all_inputs 0 output -to all_outputs end} {
    foreach end [find_timing_paths $option [$ports] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set points [get_property $end points]
      set pin [get_property [lindex $points $point] pin]
      set name [get_full_name $pin]
      set slack [number [get_property $end slack] "slack at $name"]
      if {[dict exists $worst $name $side] && [lindex [dict get $worst $name $side] 0] <= $slack} {
        continue
      }
      set arrival [number [get_property [lindex $points $point] arrival] "arrival at $name"]
      if {$direction eq "input"} {
        set budget $arrival
      } else {
        set budget [format %.2f [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]]
      }
      dict set worst $name $side [list $slack $budget]
    }
  }
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_sources || $direction in {power ground}} {
    continue
  }
  set fields {}
  foreach side {max min} {
    lappend fields {*}[expr {[dict exists $worst $name $side] ? [dict get $worst $name $side] : "none none"}]
  }
  puts $report "port $name $direction [join $fields]"
  incr count
}
puts $report "ports $count"
close $report
puts "constraint check: $session session at $corner written to $report_file"
