# Sign-off's timing of the routed top at SS read the configuration bus's
# read path from u_cfg_bus.expected[0] to u_cfg_bus.access_rdata[13] and [8]
# at -24.8 ps, where this stage's own extraction had passed it at +22 ps or
# more. Four buffers on it drive 35 to 37 fF with 53 to 110 ps of slew, and
# the stage behind each takes 75 to 104 ps. Each takes a stronger buffer of
# the same flavour; the ECO stage places them and routes their nets again.
set eco_change_resizes {
  load_slew4619 BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  rebuffer338 BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  rebuffer7963 BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  load_slew5963 BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
}
foreach {name master stronger} $eco_change_resizes {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco change: no $master named $name in this layout"
  }
  replace_cell $name $stronger
}
