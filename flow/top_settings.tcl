# kit and inputs
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set lib_files $::env(LIB_FILES)
set dont_use_cells $::env(DONT_USE)
set thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set sdc_files $::env(SDC_FILES)
set tile_lef $::env(TILE_LEF)
set tile_lib $::env(TILE_LIB)
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# design
set top_name polecat_mtp
set tile_master polecat_tile
set tile_count 8
set tile_rows 4

# floorplan
set channel_width 10.0
set channel_limit 12.0
set margin 10.0
set core_space 2.0
set tile_halo 1.0
set min_column_width 40.0
set east_pin_span 60.0

# layers
set signal_layers M2-M7
set supply_layers {M8 M9}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set clock_pin_layer M6

# Power grid. The stacked vias from the rails to M7 leave M5 pads nearly as
# wide as the M7 strap, 0.492 um under 0.544 um, which breaks the deck's M5.W.2
# as stock grids do. A 0.416 um strap gives 0.384 um pads, which M5.W.3 forbids.
set rail_width 0.018
set m7_width 0.544
set m7_pitch 10.24
set m8_width 1.6
set m8_pitch 10.0
set m9_width 1.6
set m9_pitch 10.0
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# bumps
set bump_pitch 50.0
set bump_pad 16.0
set feed_step 4.0

# placement
set place_density 0.6
set place_seed 1

proc read_libraries {} {
  global tech_lef cell_lefs tile_lef lib_files tile_lib thread_count
  set_thread_count $thread_count
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $tile_lef
  foreach lib $lib_files {
    read_liberty $lib
  }
  read_liberty $tile_lib
}

proc read_constraints {} {
  global sdc_files
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name in the libraries"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# tiles in name order
proc tile_instances {} {
  global tile_master
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend tiles [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $tiles] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# bump centres, VDD where column plus row is even
proc bump_array {die_size} {
  global bump_pitch bump_pad margin
  set count [expr {int(floor(($die_size - 2 * $margin - $bump_pad) / $bump_pitch)) + 1}]
  set first [expr {($die_size - ($count - 1) * $bump_pitch) / 2.0}]
  set bumps {}
  for {set column 0} {$column < $count} {incr column} {
    for {set row 0} {$row < $count} {incr row} {
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      lappend bumps [list [expr {$first + $column * $bump_pitch}] [expr {$first + $row * $bump_pitch}] $net]
    }
  }
  return $bumps
}
