set stages {floorplan scan power_grid spares global_place scan_stitch placed clock_tree post_cts global_route route
  eco final}
if {[info exists ::env(SPLIT_DBS)]} {
  set databases $::env(SPLIT_DBS)
} else {
  set databases [lmap stage $stages {file join $::env(BUILD_DIR) $stage.odb}]
}
foreach database $databases {
  if {![file readable $database]} {
    error "cell split: cannot read $database"
  }
}
set report [open $::env(SPLIT_CELLS) w]

proc kind {inst} {
  switch -- [[$inst getMaster] getType] {
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
    BLOCK { return tile }
  }
  if {[odb::dbStringProperty_find $inst spare] ne "NULL"} {
    return spare
  }
  return cell
}

# the stage that each instance first appears in, and the function cells of each
foreach database $databases {
  set stage [file rootname [file tail $database]]
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "cell split: $database holds no design"
  }
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists first($name)]} {
      set first($name) $stage
    }
    if {[kind $inst] eq "cell"} {
      incr cells
    }
  }
  puts $report "stage $stage $cells"
  if {$database ne [lindex $databases end]} {
    ord::clear
  }
}
set start_stage [file rootname [file tail [lindex $databases 0]]]

# Added buffers and inverters are looked through, so each added cell is
# given the driver and the sinks of the net that the synthesized netlist had.
proc through {inst} {
  if {[kind $inst] ne "cell" || $::first([$inst getName]) eq $::start_stage} {
    return 0
  }
  set master [$inst getMaster]
  if {![info exists ::single([$master getName])]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch -- [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    set ::single([$master getName]) [expr {$inputs == 1 && $outputs == 1}]
  }
  return $::single([$master getName])
}

proc root {net} {
  if {$net eq "NULL"} {
    return -
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![through $inst]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        return [root [$input getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return PORT/[$bterm getName]
    }
  }
  return -
}

proc sinks {net} {
  if {$net eq "NULL"} {
    return {}
  }
  if {[info exists ::sinks($net)]} {
    return $::sinks($net)
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![through $inst]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[sinks [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found PORT/[$bterm getName]
    }
  }
  set ::sinks($net) $found
  return $found
}

# one line per instance of the last database
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [kind $inst]
  set driver -
  set loads -
  if {$kind eq "cell" && $first($name) ne $start_stage} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
      }
    }
    if {[llength $inputs] == 1} {
      set driver [root [lindex $inputs 0]]
    }
    set reached {}
    foreach net $outputs {
      lappend reached {*}[sinks $net]
    }
    if {[llength $reached]} {
      set loads [join [lsort -unique $reached] ,]
    }
  }
  puts $report "inst $name [[$inst getMaster] getName] $kind $first($name) $driver $loads"
}
close $report
