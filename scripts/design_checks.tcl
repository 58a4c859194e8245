# The timer only warns when an object query of a constraint comes back empty
# and then drops the command, so such a warning stops the stage here.
proc read_sdc_checked {file} {
  set failed [catch {with_output_to_variable messages {read_sdc $file}} result options]
  if {[info exists messages]} {
    puts -nonewline $messages
  }
  if {$failed} {
    return -options $options $result
  }
  set empty {}
  foreach line [split $messages \n] {
    if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|names nothing|no clock)} $line]} {
      lappend empty $line
    }
  }
  if {[llength $empty]} {
    error "constraints in $file match nothing, first of [llength $empty]: [lindex $empty 0]"
  }
}

# Block instances as placed. Each must be fixed, inside the core, in one of
# the given orientations and clear of every other one and its halo. With
# on_rows set it must also start on the site grid and on a row boundary.
proc macro_problems {block orientations halo on_rows} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  if {$on_rows && [llength $macros]} {
    set rows [$block getRows]
    if {![llength $rows]} {
      return [list [llength $macros] [list "the layout has no rows to align macros to"]]
    }
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
  }

  # each macro alone
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      lappend problems "macro $name is $status, not FIRM or LOCKED"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro $name at ($x, $y) um lies outside the core"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend problems "macro $name is placed [$inst getOrient], the settings allow [expr {[llength $orientations] ? $orientations : "none"}]"
    }
    if {$on_rows} {
      if {([$box xMin] - [$core xMin]) % $site_width} {
        lappend problems "macro $name at x $x um is off the site grid"
      }
      if {([$box yMin] - [$core yMin]) % $row_height} {
        lappend problems "macro $name at y $y um is off the row boundaries"
      }
    }
  }

  # pairs, each body against the other's halo
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set first [lindex $macros $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set second [lindex $macros $j]
      set overlap 0
      foreach {keep other} [list $first $second $second $first] {
        set margins [list $halo $halo $halo $halo]
        set own [$keep getHalo]
        if {$own ne "NULL"} {
          set own_margins [lmap side {xMin yMin xMax yMax} {ord::dbu_to_microns [$own $side]}]
          set margins [lmap a $margins b $own_margins {expr {max($a, $b)}}]
        }
        lassign [lmap margin $margins {ord::microns_to_dbu $margin}] left bottom right top
        set box [$keep getBBox]
        set body [$other getBBox]
        if {[$box xMin] - $left < [$body xMax] && [$body xMin] < [$box xMax] + $right &&
            [$box yMin] - $bottom < [$body yMax] && [$body yMin] < [$box yMax] + $top} {
          set overlap 1
        }
      }
      if {$overlap} {
        lappend problems "macro [$first getName] overlaps [$second getName] or its halo"
      }
    }
  }
  return [list $count $problems]
}

# Supply pins of every instance on VDD and VSS, and each of the two grids in
# one piece down to the rails and the pins on it.
proc supply_problems {block} {
  set problems {}
  set wanted [dict create POWER VDD GROUND VSS]
  set loose {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {$name ne [dict get $wanted $type]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on $name"
      }
    }
  }
  if {!$pins} {
    lappend problems "no instance has a supply pin"
  }
  if {[llength $loose]} {
    lappend problems "[llength $loose] supply pins off VDD and VSS: [join [lrange $loose 0 9] {, }]"
  }

  # shapes of each grid, joined to its pins
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend problems "no net $name"
      continue
    }
    set failed [catch {with_output_to_variable messages {check_power_grid -net $name}} result]
    if {[info exists messages]} {
      puts -nonewline $messages
    }
    if {$failed} {
      lappend problems "the $name grid is not in one piece ($result, see above)"
    } elseif {[regexp {\[(WARNING|ERROR) PSM-} $messages]} {
      lappend problems "the $name grid check warns, see above"
    } elseif {![string match "*All shapes on net $name are connected*" $messages]} {
      lappend problems "the $name grid check gave no verdict"
    }
    unset -nocomplain messages
  }
  return [list $pins $problems]
}

# Spare cells against the place each was given. A spare must stay where it
# was put, with its master and orientation, fixed, its inputs on a spare tie
# and a gate's output open, and none may go missing.
proc spare_problems {block} {
  set count [odb::dbIntProperty_find $block spare_cells]
  if {$count eq "NULL"} {
    return {}
  }
  set problems {}
  set found 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst spare]
    if {$property eq "NULL"} {
      continue
    }
    incr found
    set name [$inst getName]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set now [list [$master getName] $x $y [$inst getOrient]]
    if {$now ne [$property getValue]} {
      lappend problems "spare $name is {$now}, was {[$property getValue]}"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend problems "spare $name is [$inst getPlacementStatus], not FIRM"
    }
    set tie [string match *_tie_* $name]
    set flop [$master isSequential]
    if {!$flop && ![$inst isDoNotTouch]} {
      lappend problems "spare $name has lost dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {!$tie && !$flop && $net ne "NULL"} {
          lappend problems "spare $name/$pin drives [$net getName]"
        }
        continue
      }
      if {$flop && $pin in {SE SI}} {
        continue
      }
      if {$flop && $pin eq "CLK"} {
        if {$net eq "NULL"} {
          lappend problems "spare $name has no clock"
        }
        continue
      }
      if {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
        lappend problems "spare $name/$pin is not on a spare tie"
      }
    }
  }
  if {$found != [$count getValue]} {
    lappend problems "$found spare cells, [$count getValue] were placed"
  }
  return $problems
}

# each stage's database passes the spare check before it is written
if {[info commands write_db] ne "" && [info commands write_db_unchecked] eq ""} {
  rename write_db write_db_unchecked
  proc write_db {args} {
    set problems [spare_problems [ord::get_db_block]]
    if {[llength $problems]} {
      error "spares: [llength $problems] problems, first: [lindex $problems 0]"
    }
    write_db_unchecked {*}$args
  }
}
