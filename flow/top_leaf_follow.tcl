# Leaves that follow the scan chains, sourced by the clock tree stage once
# the column's tree is built. The chains keep release 1.2's order, while the
# tree builder clusters its leaves by place alone, so that a shift often
# crosses from one leaf to another, pays the early and late derates of both
# branches below their common buffer and needs a hold buffer. Walking each
# chain, a flip-flop whose leaf differs from its predecessor's joins that
# leaf instead, if the leaf's buffer is near, and as long as no leaf gains
# or loses more than a few flip-flops, which would move its arrival.

proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

# a leaf is a net of the tree that drives flip-flops and no clock gate,
# driven by a buffer of the tree
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]]} {
        return $inst
      }
      return {}
    }
  }
  return {}
}

# the gate or port above a leaf, through the tree's buffers: a flip-flop
# moves only between leaves of one source
proc leaf_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set input [$driver findITerm A]
    if {![string match clkbuf* [$driver getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  error "leaves: no source above [$net getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set leaf_load [dict create]
set leaf_key [dict create]
foreach net [$block getNets] {
  set driver [leaf_driver $net]
  if {$driver eq ""} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      incr sinks
    }
  }
  if {$sinks} {
    dict set leaf_load [$net getName] $sinks
    dict set leaf_key [$net getName] [leaf_source $net]
  }
}

set leaf_start $leaf_load

# runs of flip-flops joined QN to SI, as the stitch left them
set successor [dict create]
set has_predecessor [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
      dict set successor [[$iterm getInst] getName] $inst
      dict set has_predecessor [$inst getName] 1
    }
  }
}

set moved 0
set cross_before 0
set cross_after 0
set reach [dbu $leaf_follow_reach]
foreach name [dict keys $successor] {
  if {[dict exists $has_predecessor $name]} {
    continue
  }
  set previous [$block findInst $name]
  while {[dict exists $successor [$previous getName]]} {
    set inst [dict get $successor [$previous getName]]
    set from [leaf_of $previous]
    set to [leaf_of $inst]
    if {$from ne $to} {
      incr cross_before
      if {[dict exists $leaf_load [$from getName]] && [dict exists $leaf_load [$to getName]]
          && [dict get $leaf_key [$from getName]] eq [dict get $leaf_key [$to getName]]
          && [dict get $leaf_load [$from getName]] < [dict get $leaf_start [$from getName]] + $leaf_follow_change
          && [dict get $leaf_load [$to getName]] > [dict get $leaf_start [$to getName]] - $leaf_follow_change} {
        lassign [centre [leaf_driver $from]] bx by
        lassign [centre $inst] fx fy
        if {abs($bx - $fx) + abs($by - $fy) <= $reach} {
          set clock_pin [$inst findITerm CLK]
          $clock_pin disconnect
          $clock_pin connect $from
          dict incr leaf_load [$from getName]
          dict incr leaf_load [$to getName] -1
          incr moved
        }
      }
    }
    if {[leaf_of $previous] ne [leaf_of $inst]} {
      incr cross_after
    }
    set previous $inst
  }
}
puts "leaves: $moved flip-flops joined their predecessor's leaf; links between leaves $cross_before before and $cross_after after"
