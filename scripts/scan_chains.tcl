source flow/$::env(LEVEL).settings.tcl

set design $::env(CHECK_DB)
if {![file readable $design]} {
  error "scan chains: cannot read $design"
}
read_db $design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "scan chains: $design holds no design"
}

# buffers pass a chain on, inverters pass it on and invert it
proc cell_kind {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return other
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# every scan input and the scan output reached from a net through buffers
# and inverters, each with the count of inverters on the way
proc next_stages {net scan_out} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set kind [cell_kind $inst]
      if {$kind eq "other"} {
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
        continue
      }
      dict set seen [$next getName] 1
      lappend queue [list $next [expr {$inversions + ($kind eq "inverter")}]]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {!$scan_flops} {
  error "scan chains: $design holds no scan flip-flops"
}

# each chain from its scan input to its scan output
set on_chains [dict create]
set lengths {}
set lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan chains: no net on $scan_in"
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  while {1} {
    set found [next_stages $net $scan_out]
    if {[llength $found] != 1} {
      set names {}
      foreach entry $found {
        lappend names [[lindex $entry 1] getName]
      }
      error "scan chains: chain $chain reaches [llength $found] scan inputs or outputs from net [$net getName] ([join $names {, }])"
    }
    lassign [lindex $found 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      break
    }
    set name [$object getName]
    if {[dict exists $on_chains $name]} {
      error "scan chains: $name is reached twice, on chain [dict get $on_chains $name] and on chain $chain"
    }
    dict set on_chains $name $chain
    if {[[$object findITerm SE] getNet] eq "NULL"} {
      error "scan chains: $name has no scan enable"
    }

    # the kit's scan flip-flops have QN alone, so every stage inverts
    set output [$object findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "scan chains: $name drives no QN net"
    }
    incr length
    incr inversions
    set net [$output getNet]
  }
  lappend lengths $length
  lappend lines [format "chain %d length %d inversions %d" $chain $length $inversions]
}

set stitched [dict size $on_chains]
if {$stitched != $scan_flops} {
  error "scan chains: $stitched of $scan_flops scan flip-flops lie on a chain"
}

# the stitching's own report must give the same lengths
set flow_report $::env(BUILD_DIR)/reports/scan_chains.txt
set channel [open $flow_report]
set flow_lengths {}
while {[gets $channel line] >= 0} {
  if {![regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
    error "scan chains: unread line in $flow_report: $line"
  }
  lappend flow_lengths $length
}
close $channel
if {$flow_lengths ne $lengths} {
  error "scan chains: lengths $lengths in the netlist, $flow_lengths in $flow_report"
}

set report [open $::env(CHECK_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
puts "scan chains: $stitched of $scan_flops scan flip-flops on $scan_chains chains"
