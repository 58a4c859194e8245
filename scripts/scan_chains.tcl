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

# every scan input, tile scan input and the scan output reached from a net
# through buffers and inverters, each with the count of inverters on the way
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
      if {[[$inst getMaster] isBlock]} {
        if {[string match "scan_in\\\[*\\\]" [[$iterm getMTerm] getName]]} {
          lappend found [list tile $iterm $inversions]
        }
        continue
      }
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

proc stage_name {kind object} {
  if {$kind eq "tile"} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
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

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {!$chain_count} {
  error "scan chains: $design has no scan inputs"
}

# Tile instances are traced as black boxes, in name order, each chain with
# the length and inversions of the tile's own trace. The block's chains
# below their count belong to the tiles, the rest to the block itself.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
set tile_chains [dict create]
if {[llength $tiles]} {
  if {![info exists ::env(TILE_CHAIN_REPORT)] || ![file readable $::env(TILE_CHAIN_REPORT)]} {
    error "scan chains: $design holds [llength $tiles] tiles, and no chain list of the tile is given"
  }
  set channel [open $::env(TILE_CHAIN_REPORT)]
  while {[gets $channel line] >= 0} {
    if {![regexp {^chain (\d+) length (\d+) inversions (\d+)$} $line -> chain length inversions]
        || $chain != [dict size $tile_chains]} {
      error "scan chains: unread line in $::env(TILE_CHAIN_REPORT): $line"
    }
    dict set tile_chains $chain [list $length $inversions]
  }
  close $channel
  if {![dict size $tile_chains]} {
    error "scan chains: $::env(TILE_CHAIN_REPORT) lists no chains"
  }
}
set chains_per_tile [dict size $tile_chains]
set tile_chain_count [expr {[llength $tiles] * $chains_per_tile}]
if {$tile_chain_count > $chain_count} {
  error "scan chains: $tile_chain_count tile chains for $chain_count scan inputs"
}

# each chain from its scan input to its scan output
set on_chains [dict create]
set lengths [dict create]
set owns [dict create]
set behinds [dict create]
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan chains: no net on $scan_in"
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set crossed {}
  set after_tile 0
  while {1} {
    set found [next_stages $net $scan_out]
    if {[llength $found] != 1} {
      set names {}
      foreach entry $found {
        lappend names [stage_name {*}[lrange $entry 0 1]]
      }
      error "scan chains: chain $chain reaches [llength $found] scan inputs or outputs from net [$net getName] ([join $names {, }])"
    }
    lassign [lindex $found 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      break
    }
    set name [stage_name $kind $object]
    if {[dict exists $on_chains $name]} {
      error "scan chains: $name is reached twice, on chain [dict get $on_chains $name] and on chain $chain"
    }
    dict set on_chains $name $chain

    if {$kind eq "tile"} {
      set tile [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> tile_chain
      if {![dict exists $tile_chains $tile_chain]} {
        error "scan chains: the tile's chain list has no chain $tile_chain, entered at $name"
      }
      lassign [dict get $tile_chains $tile_chain] tile_length tile_inversions
      incr length $tile_length
      incr inversions $tile_inversions
      lappend crossed [list [$tile getName] $tile_chain]
      set output [$tile findITerm "scan_out\[$tile_chain\]"]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "scan chains: [$tile getName] drives no net from scan_out\[$tile_chain\]"
      }
      set net [$output getNet]
      continue
    }

    if {[[$object findITerm SE] getNet] eq "NULL"} {
      error "scan chains: $name has no scan enable"
    }

    # the kit's scan flip-flops have QN alone, so every stage inverts
    set output [$object findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "scan chains: $name drives no QN net"
    }
    incr length
    if {[llength $crossed]} {
      incr after_tile
    }
    incr inversions
    set net [$output getNet]
  }

  if {$length < 1} {
    error "scan chains: chain $chain holds no flip-flop"
  }

  # Chain i of tile k is the block's chain k times the chains of a tile plus
  # i. Flip-flops of the block may stand ahead of the tile and behind it.
  if {$chain < $tile_chain_count} {
    set expected [list [lindex $tiles [expr {$chain / $chains_per_tile}]] [expr {$chain % $chains_per_tile}]]
    if {[llength $crossed] != 1 || [lindex $crossed 0] ne $expected} {
      error "scan chains: chain $chain crosses {$crossed}, not chain [lindex $expected 1] of [lindex $expected 0] alone"
    }
    dict set behinds $chain $after_tile
    set own [expr {$length - [lindex [dict get $tile_chains [lindex $expected 1]] 0]}]
    dict set owns $chain $own
    lappend lines [format "chain %d length %d inversions %d through %s own %d" $chain $length $inversions \
      [lindex $expected 0] $own]
  } else {
    if {[llength $crossed]} {
      error "scan chains: the block's own chain $chain crosses {$crossed}"
    }
    lappend lines [format "chain %d length %d inversions %d" $chain $length $inversions]
    dict set owns $chain $length
  }
  dict set lengths $chain $length
}

set stitched [expr {[dict size $on_chains] - $tile_chain_count}]
if {$stitched != $scan_flops} {
  error "scan chains: $stitched of $scan_flops scan flip-flops lie on a chain"
}

# The stitching's own report must give the same lengths for the chains it
# stitched, and it must name every chain of the block's own flip-flops.
set flow_report $::env(BUILD_DIR)/reports/scan_chains.txt
if {![file readable $flow_report]} {
  error "scan chains: cannot read $flow_report"
}
set channel [open $flow_report]
set flow_lengths [dict create]
set flow_owns [dict create]
set flow_behinds [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (?:clock \S+ )?length (\d+)\y} $line -> chain length]} {
    dict set flow_lengths $chain $length
    if {[regexp {^chain \d+ clock \S+ length \d+ own (\d+) } $line -> own]} {
      dict set flow_owns $chain $own
    }
    if {[regexp { behind (\d+)$} $line -> behind]} {
      dict set flow_behinds $chain $behind
    }
  } elseif {![regexp {^tile chains \d+ repeaters$} $line]
            && ![regexp {^clk chains \d+ mean [0-9.]+ longest \d+ shortest \d+ over_mean_pct [0-9.]+$} $line]} {
    error "scan chains: unread line in $flow_report: $line"
  }
}
close $channel
for {set chain $tile_chain_count} {$chain < $chain_count} {incr chain} {
  if {![dict exists $flow_lengths $chain]} {
    error "scan chains: $flow_report gives no length for chain $chain"
  }
}
dict for {chain length} $flow_lengths {
  if {![dict exists $lengths $chain] || [dict get $lengths $chain] != $length} {
    error "scan chains: chain $chain has length [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : {none}}] in the netlist, $length in $flow_report"
  }
}
dict for {chain behind} $behinds {
  if {![dict exists $flow_behinds $chain] || [dict get $flow_behinds $chain] != $behind} {
    error "scan chains: chain $chain passes $behind flip-flops behind its tile in the netlist, [expr {[dict exists $flow_behinds $chain] ? [dict get $flow_behinds $chain] : {none}}] in $flow_report"
  }
}
dict for {chain own} $flow_owns {
  if {[dict get $owns $chain] != $own} {
    error "scan chains: chain $chain passes [dict get $owns $chain] flip-flops of the block in the netlist, $own in $flow_report"
  }
}

set report [open $::env(CHECK_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {[llength $tiles]} {
  puts "scan chains: $stitched of $scan_flops scan flip-flops on $chain_count chains, $tile_chain_count of them through [llength $tiles] tiles"
} else {
  puts "scan chains: $stitched of $scan_flops scan flip-flops on $chain_count chains"
}
