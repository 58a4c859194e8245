# outline, fixed at RTL freeze. the floorplan stops when the synthesised
# cells fill the core more than one point away from the planned utilisation.
set site asap7sc7p5t
set die_width 115.884
set die_height 77.220
set core_margin 1.08
set utilisation 0.57
set utilisation_tolerance 0.01
set aspect_ratio 1.5

# pins, each edge listed from its west or south end
set pin_edges {
  bottom {seg_valid seg_crossing* seg_data*}
  top {cand_valid cand_last cand_crossing* cand_data*}
  right {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in* scan_out* clk rst_n scan_en scan_mode cfg_run cfg_ack cfg_rdata*}
}
set pin_layer(bottom) M5
set pin_layer(top) M5
set pin_layer(right) M4
set pin_corner_space 2.0

# routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layers {M4 M5 M6}
set supply_pin_layer M6

# power grid. the tile may drop only 0.4% of the supply, and the length of
# rail to the next M5 strap sets most of the drop, so the M5 straps stand at
# a third of the kit's usual pitch. each VDD and VSS pair then blocks 7 of
# the 37 M5 tracks of a pitch, and global routing still finds every layer
# under a third used.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 1.8
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# taps and end caps
set tap_cell TAPCELL_ASAP7_75t_R
set endcap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# spare groups, a grid of 6 by 4 over the core so that every cell lies
# within spare_reach um of one
set spare_grid_columns 6
set spare_grid_rows 4
set spare_reach 15.0
set spare_halves {
  {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R}
  {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}
}
set spare_tie TIELOx1_ASAP7_75t_R

# placement
set place_density 0.68
set place_seed 1

# scan
set scan_chains 4
set scan_clock clk
set scan_enable scan_en
set scan_column_width 4.0
set scan_out_buffer BUFx2_ASAP7_75t_R
# clock tree, with the budgets of the tile in ps
set clock_port clk
set clock_insertion_limit 350
set clock_skew_limit 80
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 60
# repair behind the tree, times in ps. hold is kept 15 ps clear, because a
# tile timed flat with the top reads 4 to 6 ps worse than alone and routing
# takes a few more. slew and load keep 10% of their limits in hand.
set setup_margin 10
set hold_margin 15
set slew_margin_pct 10
set cap_margin_pct 10

# Hold repair takes the kit's larger delay cells alone, which give two to
# three times a BUFx2's delay on the same footprint as a BUFx4, so a path
# short by 40 ps takes one cell where it took three buffers.
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_barred_buffers {BUFx*_ASAP7_75t_*}
proc hold_repair {command} {
  unset_dont_use $::hold_cells
  set_dont_use $::hold_barred_buffers
  uplevel 1 $command
  unset_dont_use $::hold_barred_buffers
  set_dont_use $::env(DONT_USE)
}
# detailed routing
set route_seed 1
# fill in each threshold flavour, for the implant rows. no decap, whose M1
# could break spacing to wires already routed
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
# share of cells in SLVT, in percent
set slvt_limit_pct 28
