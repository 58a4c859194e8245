source [file join [file dirname [info script]] .. scripts design_checks.tcl]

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
set tile_fast_lib $::env(TILE_FAST_LIB)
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

# Rows down the middle of the central channel carry the clock trunk and the
# repeaters of the long channel wires, since the channels have no rows
# otherwise. The strip is wide enough for one VDD and one VSS strap on M7.
set strip_sites 120

# layers
set signal_layers M2-M7
set supply_layers {M8 M9}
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

# Spare groups, a grid of 3 by 6 over the column and 8 down the strip. The
# strip's groups hold no flip-flops: balanced with the column's registers,
# sinks in the strip drew the column's tree 130 um west and made it 19 ps
# longer, which every tile pin then had to match.
set spare_column_columns 3
set spare_column_rows 6
set spare_strip_groups 8
set spare_halves {
  {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R}
  {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}
}
set spare_strip_halves {
  {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R}
  {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}
}
set spare_tie TIELOx1_ASAP7_75t_R

# placement
set place_density 0.6
set place_seed 1
set place_buffer BUFx4_ASAP7_75t_R

# Scan. Chain 32 shifts on clk and chain 33 on reg_clk. The top's clk
# flip-flops are shared out behind the tiles' chains, and the longest clk
# chain may be scan_balance_pct over the mean. A tile chain's share is taken
# in rows of scan_band_width. Note that the clock tree's latency moves with
# the stitch order, and with 4 um rows the tiles' clock pins came 18 ps over
# top_insertion_limit.
set scan_chains {32 clk 33 reg_clk}
set scan_balance_pct 5.0
set scan_column_width 4.0
set scan_band_width 8.0
set scan_out_buffer BUFx2_ASAP7_75t_R
set channel_repeater BUFx12f_ASAP7_75t_SL
set strip_repeater BUFx8_ASAP7_75t_SL
set test_port_buffer BUFx12f_ASAP7_75t_SL
set test_strip_offset 8.0

# clock tree, times in ps. the tiles' pins take an H-tree of own buffers in
# the strip, and the tree builder balances the column's registers to the
# insertion that the tile's Liberty gives behind those pins
set clock_port clk
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M6
set clock_layers M4-M7
set clock_max_skew 20
set clock_delay_buffer BUFx2_ASAP7_75t_SL
# The trunk to the tile pins takes a fixed delay stage, which keeps the
# column's tree ahead of the tiles' registers for any stitch, so that only
# the column's branch is delayed to match. A BUFx4 in LVT leaves the column
# about 40 ps to take, where two stages of delay cells reach any delay in
# steps under 1 ps. With a BUFx2 in SLVT it needed 24 ps, under the 26 ps
# of the two fastest stages.
set clock_trunk_delays 1
set clock_trunk_delay_buffer BUFx4_ASAP7_75t_L
set clock_column_late_limit 3

# The column's branch is matched by a chain of delay cells whose masters are
# all chosen anew at each balance, so that the chain's delay moves in steps
# of about 1 ps. The tile's view gives only its latest register; how far its
# earliest lies ahead at SS with derates is the tile's own skew, which
# top_clock_balance.tcl reads from the tile's clock report, so that the
# column can be centred in the tiles' window.
set clock_column_stages 2
set clock_column_tolerance 1.0
set clock_delay_cells {}
foreach delay_size {2 3 4 4f 5 6f} {
  foreach delay_vt {R L SL} {
    lappend clock_delay_cells BUFx${delay_size}_ASAP7_75t_$delay_vt
  }
}
set top_insertion_limit 245
set block_insertion_limit 595
set tile_insertion_limit 350
set tile_skew_limit 80
set block_skew_limit 100
set tile_pin_spread_limit 5

# repair behind the tree, margins in ps and percent
set setup_margin 10
set hold_margin 15
set slew_margin_pct 10
set cap_margin_pct 10

# Hold repair takes the kit's larger delay cells alone, which give two to
# three times a BUFx2's delay on the same footprint as a BUFx4. They stay out
# of every other step, where the scan trees' sizing takes buffers alone.
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_barred_buffers {BUFx*_ASAP7_75t_*}
proc hold_repair {command} {
  unset_dont_use $::hold_cells
  set_dont_use $::hold_barred_buffers
  uplevel 1 $command
  unset_dont_use $::hold_barred_buffers
  set_dont_use [concat $::dont_use_cells $::hold_cells]
}

# routing and fill
set route_seed 1
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
# share of cells in SLVT, in percent
set slvt_limit_pct 28

# SS alone, or each named corner (slow, fast) with its own libraries
proc read_libraries {{corners {}}} {
  global tech_lef cell_lefs tile_lef lib_files tile_lib tile_fast_lib thread_count
  set_thread_count $thread_count
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $tile_lef
  if {![llength $corners]} {
    foreach lib $lib_files {
      read_liberty $lib
    }
    read_liberty $tile_lib
    return
  }
  set tile_libs [dict create slow $tile_lib fast $tile_fast_lib]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [dict get $tile_libs $corner]
  }
}

proc read_constraints {} {
  global sdc_files
  foreach sdc $sdc_files {
    read_sdc_checked $sdc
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

# left and right edge of the strip's rows in um
proc strip_span {} {
  set left {}
  set right {}
  foreach row [[ord::get_db_block] getRows] {
    if {![string match STRIP_* [$row getName]]} {
      continue
    }
    set box [$row getBBox]
    set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
    set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
  }
  if {$left eq ""} {
    error "the layout has no strip rows"
  }
  return [list [um $left] [um $right]]
}

# The tile's insertion from its clock pin to its registers, as its Liberty
# gives it (max_clock_tree_path, rising), at an input slew in ps.
proc liberty_insertion {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "max_clock_tree_path" $text]
  if {$start < 0} {
    error "$lib_file gives no max_clock_tree_path"
  }
  set table [string range $text $start [expr {$start + 400}]]
  if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)} $table -> template] || ![regexp {values\s*\(\s*"([^"]+)"} $table -> values]} {
    error "$lib_file: no rising table for max_clock_tree_path"
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp {index_1\s*\(\s*"([^"]+)"} [string range $text $start [expr {$start + 300}]] -> index]} {
    error "$lib_file has no index for $template"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
    error "$lib_file: max_clock_tree_path has [llength $delays] values for [llength $slews] slews"
  }
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
  lassign [lrange $delays $i [expr {$i + 1}]] d0 d1
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}
