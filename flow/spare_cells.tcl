# Spare groups for metal-only fixes. Each group takes two neighbouring rows,
# half of its cells in each, and each half has a tie cell that holds every
# input of the half low. Outputs stay open. The flip-flops are clocked
# and left free for the scan stitch. Every spare carries the property
# "spare" with its master and place, which check_spares compares after
# each stage.

proc spare_kind {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {} kind
  return [string tolower $kind]
}

# fixed cells of a row as intervals in dbu, sorted by their left edge
proc row_intervals {block row} {
  set box [$row getBBox]
  set intervals {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
      continue
    }
    lappend intervals [list [$cell xMin] [$cell xMax]]
  }
  return [lsort -integer -index 0 $intervals]
}

# left edge of the free span of width dbu nearest to x, on the row's sites
proc free_span {row intervals x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
  set steps [expr {([$box xMax] - $origin) / $site}]
  for {set step 0} {$step <= $steps} {incr step} {
    foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$left < $origin || $left + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach interval $intervals {
        lassign $interval low high
        if {$low < $left + $width && $high > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $left
      }
    }
  }
  return {}
}

# rows sorted by height, each pair of abutting rows of the same span a candidate
proc row_pairs {rows} {
  set sorted [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  set pairs {}
  foreach lower [lrange $sorted 0 end-1] upper [lrange $sorted 1 end] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {[$low yMax] == [$high yMin] && [$low xMin] == [$high xMin] && [$low xMax] == [$high xMax]} {
      lappend pairs [list $lower $upper]
    }
  }
  return $pairs
}

# one group near (x, y) in um; halves is a list of two lists of masters
proc add_spare_group {block rows group x y halves tie_master clock_net} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set best {}
  foreach pair [row_pairs $rows] {
    set distance [expr {abs([[[lindex $pair 0] getBBox] yMax] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $pair
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no pair of rows for group $group"
  }

  set cells {}
  set index 0
  set side 0
  foreach row $best masters $halves {
    set masters [concat $masters [list $tie_master]]
    set width 0
    foreach name $masters {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spares: no cell $name"
      }
      incr width [$master getWidth]
    }
    set left [free_span $row [row_intervals $block $row] $x $width]
    if {$left eq ""} {
      error "spares: no room for group $group near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    }

    set tie [odb::dbInst_create $block [$db findMaster $tie_master] [format "spare_%02d_tie_%d" $group $side]]
    set tie_net [odb::dbNet_create $block [format "spare_%02d_tie_%d_net" $group $side]]
    incr side
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    set half [list $tie]
    foreach name [lrange $masters 0 end-1] {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master [format "spare_%02d_%s_%d" $group [spare_kind $name] $index]]
      incr index
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin ni {SE SI}} {
          $iterm connect $tie_net
        }
      }
      lappend half $inst
    }

    # tie first, then the cells in the order given
    set place $left
    foreach inst [concat [lrange $half 1 end] [lrange $half 0 0]] {
      $inst setOrient [$row getOrient]
      $inst setLocation $place [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr place [[$inst getMaster] getWidth]
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      odb::dbStringProperty_create $inst spare [spare_place $inst]
      lappend cells $inst
    }
    $tie_net setDoNotTouch 1
  }
  return $cells
}

# master, place and orientation, as the property keeps them
proc spare_place {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
