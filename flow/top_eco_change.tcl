# Sign-off's extraction read two wires from the strip across the middle
# channel at up to 334.6 ps of slew at SS, over the kit's 320 ps, where this
# stage's own extraction had passed them. Their drivers take the SLVT cell of
# the same footprint, since a larger cell does not fit the strip's middle.
foreach name {load_slew5215 load_slew4831} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "BUFx3_ASAP7_75t_R"} {
    error "eco change: no BUFx3_ASAP7_75t_R named $name in this layout"
  }
  replace_cell $name BUFx3_ASAP7_75t_SL
}
