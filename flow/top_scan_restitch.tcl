# Chains again by clock leaf, once the tree is built. A scan hop within one
# leaf meets hold with its wire alone nearly always, while one between leaves
# often takes a delay cell, so the top's flip-flops of each chain segment are
# taken leaf by leaf. A segment runs between fixed points (a scan port, a
# tile's scan pin, a scan output buffer), and it keeps its members, its first
# flip-flop beside the repeater or port that feeds it, and its last one,
# which may not be a synchroniser's first stage.

# Next stages that a net reaches through buffers, each {flop inst},
# {tile iterm}, {end inst} or {end bterm}, and the buffers passed on the way.
proc restitch_stages {net} {
  set stages {}
  set buffers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out\\\[*\\\]" [$bterm getName]]} {
      lappend stages [list end $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match "scan_in\\\[*\\\]" $pin]} {
        lappend stages [list tile $iterm]
      }
    } elseif {$pin eq "SI"} {
      lappend stages [list flop $inst]
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      lappend stages [list end $inst]
    } elseif {[string match BUFx* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend buffers $inst
      lassign [restitch_stages $output] more_stages more_buffers
      lappend stages {*}$more_stages
      lappend buffers {*}$more_buffers
    }
  }
  return [list $stages $buffers]
}

proc restitch_stage_name {stage} {
  lassign $stage kind object
  if {$kind eq "tile"} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
}

# Segments of a chain, each {flops buffers}, where buffers are those on the
# hops between the segment's flip-flops.
proc restitch_segments {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan restitch: no net on scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  set segments {}
  set flops {}
  set buffers {}
  set seen [dict create]
  while {1} {
    lassign [restitch_stages $net] stages hop_buffers
    if {[llength $stages] != 1} {
      error "scan restitch: chain $chain reaches [llength $stages] stages from net [$net getName]\
        ([join [lmap stage $stages {restitch_stage_name $stage}] {, }])"
    }
    set stage [lindex $stages 0]
    set name [restitch_stage_name $stage]
    if {[dict exists $seen $name]} {
      error "scan restitch: chain $chain reaches $name twice"
    }
    dict set seen $name 1
    lassign $stage kind object
    if {$kind eq "flop"} {
      if {[llength $flops]} {
        lappend buffers {*}$hop_buffers
      }
      lappend flops $object
      set output [$object findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "scan restitch: $name drives no QN net"
      }
      set net [$output getNet]
      continue
    }
    if {[llength $flops]} {
      lappend segments [list $flops $buffers]
    }
    set flops {}
    set buffers {}
    if {$kind eq "end"} {
      return $segments
    }
    regexp {\[(\d+)\]} [[$object getMTerm] getName] -> tile_chain
    set output [[$object getInst] findITerm "scan_out\[$tile_chain\]"]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "scan restitch: [[$object getInst] getName] drives no net from scan_out\[$tile_chain\]"
    }
    set net [$output getNet]
  }
}

proc restitch_leaf {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    error "scan restitch: [$inst getName] has no clock net"
  }
  return [[$clock getNet] getName]
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc restitch_same_leaf {flops} {
  set same 0
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    if {[restitch_leaf $previous] eq [restitch_leaf $inst]} {
      incr same
    }
  }
  return $same
}

proc restitch_wire {flops} {
  set wire 0.0
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    lassign [restitch_centre $previous] x0 y0
    lassign [restitch_centre $inst] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [expr {$wire / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The middle flip-flops leaf by leaf: the first flip-flop's leaf first, the
# last one's leaf last, the others by their mean position on the chain by
# place, and within a leaf each next flip-flop the nearest one left.
proc restitch_order {flops} {
  if {[llength $flops] < 4} {
    return $flops
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  if {[string match *sync.stage1* [$last getName]]} {
    error "scan restitch: a segment ends on the synchroniser stage [$last getName]"
  }
  set leaves [dict create]
  set index 1
  foreach inst [lrange $flops 1 end-1] {
    dict lappend leaves [restitch_leaf $inst] [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {leaf entries} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double([llength $entries])}]
    if {$leaf eq [restitch_leaf $first]} {
      set mean -1
    } elseif {$leaf eq [restitch_leaf $last]} {
      set mean [llength $flops]
    }
    lappend keyed [list $mean $leaf [lmap entry $entries {lindex $entry 1}]]
  }
  set order [list $first]
  set here [restitch_centre $first]
  foreach group [lsort -real -index 0 [lsort -index 1 $keyed]] {
    set left [lindex $group 2]
    while {[llength $left]} {
      set best 0
      set best_distance {}
      set index 0
      foreach inst $left {
        lassign [restitch_centre $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      lappend order $inst
      set here [restitch_centre $inst]
      set left [lreplace $left $best $best]
    }
  }
  lappend order $last
  return $order
}

# Buffers of the old hops that drive nothing now go, with their output nets.
# A buffer may have fed another of them, so this repeats until none is left.
proc restitch_drop_idle {buffers} {
  set dropped 0
  set left [lsort -unique $buffers]
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $left {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr dropped
      set changed 1
    }
    set left $kept
  }
  return $dropped
}

set restitch_block [ord::get_db_block]
set restitch_report [open $build/reports/scan_restitch.txt w]
set restitch_buffers {}
set restitch_totals {0 0 0 0 0.0 0.0}
set chain 0
while {[$restitch_block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set before {}
  set after {}
  set segments [restitch_segments $restitch_block $chain]
  foreach segment $segments {
    lassign $segment flops buffers
    set order [restitch_order $flops]
    lappend before $flops
    lappend after $order
    if {$order eq $flops} {
      continue
    }
    lappend restitch_buffers {*}$buffers
    set previous [[[lindex $order 0] findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
  }

  # the chain must trace to the new order
  set traced [lmap segment [restitch_segments $restitch_block $chain] {lindex $segment 0}]
  if {$traced ne $after} {
    error "scan restitch: chain $chain does not trace to its new order"
  }

  set hops [tcl::mathop::+ 0 {*}[lmap flops $before {expr {[llength $flops] - 1}}]]
  set same_before [tcl::mathop::+ 0 {*}[lmap flops $before {restitch_same_leaf $flops}]]
  set same_after [tcl::mathop::+ 0 {*}[lmap flops $after {restitch_same_leaf $flops}]]
  set wire_before [tcl::mathop::+ 0.0 {*}[lmap flops $before {restitch_wire $flops}]]
  set wire_after [tcl::mathop::+ 0.0 {*}[lmap flops $after {restitch_wire $flops}]]
  set leaves [llength [lsort -unique [lmap inst [concat {*}$after] {restitch_leaf $inst}]]]
  set line [format "chain %d segments %d flops %d leaves %d hops %d same_leaf %d before %d wire_um %.0f before %.0f" \
    $chain [llength $after] [llength [concat {*}$after]] $leaves $hops $same_after $same_before $wire_after $wire_before]
  puts "scan restitch: $line"
  puts $restitch_report $line
  set restitch_totals [lmap total $restitch_totals value [list [llength [concat {*}$after]] $hops $same_after $same_before \
    $wire_after $wire_before] {expr {$total + $value}}]
  incr chain
}
if {!$chain} {
  error "scan restitch: the block has no scan inputs"
}
set restitch_dropped [restitch_drop_idle $restitch_buffers]
set line [format "total chains %d flops %d hops %d same_leaf %d before %d wire_um %.0f before %.0f buffers_removed %d" \
  $chain {*}$restitch_totals $restitch_dropped]
puts "scan restitch: $line"
puts $restitch_report $line
close $restitch_report
