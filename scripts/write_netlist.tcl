set design $::env(CHECK_DB)
if {![file readable $design]} {
  error "netlist: cannot read $design"
}
read_db $design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "netlist: $design holds no design"
}

# taps and other cells without a timing model have no function, while
# hard macros such as the tiles keep their instances
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    dict set physical [$master getName] 1
  }
}
set physical [dict keys $physical]
puts "netlist: left out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(NETLIST)

# functional copy, with the scan outputs taken off, because the RTL ties them
# low, and without the spare cells, which the RTL lacks. a spare flip-flop
# feeds only the scan input of the next one on its chain, which takes the
# spare's own scan input instead.
if {[info exists ::env(FUNCTIONAL_NETLIST)]} {
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out\\\[*\\\]" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  if {!$removed} {
    error "netlist: $design has no scan outputs"
  }
  set spares 0
  foreach net [$block getNets] {
    if {[string match spare_*_tie_*_net [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst spare] ne "NULL"} {
      $inst setDoNotTouch 0
      set output [$inst findITerm QN]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set chain_in [[$inst findITerm SI] getNet]
        set chain_out [$output getNet]
        foreach iterm [$chain_out getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $chain_in
          }
        }
        odb::dbNet_destroy $chain_out
      }
      odb::dbInst_destroy $inst
      incr spares
    }
  }
  if {!$spares} {
    error "netlist: $design has no spare cells"
  }
  puts "netlist: $spares spare cells left out of the functional copy"
  write_verilog -remove_cells $physical $::env(FUNCTIONAL_NETLIST)
}
