# Chains again by clock leaf, once the tree is built. A hop between two
# registers of one leaf meets hold with a wire alone nearly always, while one
# between leaves takes a delay cell in half the cases, so each chain takes its
# registers leaf by leaf. The leaves follow the order of their registers on
# the chain by place, and so does each leaf's share, which keeps the chains'
# members, lengths and ends.
# scan inputs and cells that a net reaches, through the buffers that
# repair put on some chain nets
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
      lappend loads $inst
    } elseif {[string match BUFx* [[$inst getMaster] getName]]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc chain_members {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      error "scan restitch: [$net getName] reaches [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      if {[$inst getName] ne "scan_out_buffer_$chain"} {
        error "scan restitch: chain $chain ends at [$inst getName]"
      }
      return $members
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# a buffer that no longer drives anything goes, with its output net
proc drop_idle_buffers {block} {
  set dropped 0
  foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr dropped
  }
  return $dropped
}

proc leaf_hops {members} {
  set same 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [[[lindex $members [expr {$index - 1}]] findITerm CLK] getNet]
    if {[[[lindex $members $index] findITerm CLK] getNet] eq $previous} {
      incr same
    }
  }
  return $same
}

proc chain_wire {members dbu} {
  set wire 0.0
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [[lindex $members [expr {$index - 1}]] getLocation] x0 y0
    lassign [[lindex $members $index] getLocation] x1 y1
    set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
  return $wire
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/scan_restitch.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [chain_members $block $chain]

  # leaves in the order of their registers' mean place on the chain
  set leaves [dict create]
  set index 0
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {leaf entries} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double([llength $entries])}]
    lappend keyed [list $mean $entries]
  }
  # within a leaf, each next register is the nearest one left
  set order {}
  set here [[lindex $members 0] getLocation]
  foreach group [lsort -real -index 0 $keyed] {
    set left [lmap entry [lindex $group 1] {lindex $entry 1}]
    while {[llength $left]} {
      set best 0
      set best_distance {}
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      lappend order $inst
      set here [$inst getLocation]
      set left [lreplace $left $best $best]
    }
  }

  # the new order, from the scan input to the output buffer
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer_input [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [chain_members $block $chain]] != [llength $members]} {
    error "scan restitch: chain $chain changed length"
  }

  set line [format "chain %d length %d leaves %d same-leaf hops %d before %d, wire_um %.0f before %.0f" \
    $chain [llength $order] [dict size $leaves] [leaf_hops $order] [leaf_hops $members] \
    [chain_wire $order $dbu] [chain_wire $members $dbu]]
  puts "scan restitch: $line"
  puts $report $line
}
close $report
puts "scan restitch: [drop_idle_buffers $block] buffers without a load removed"
