# upsize one input port buffer of the tile
if {![replace_cell input1148 BUFx4_ASAP7_75t_R]} {
  error "eco change: input1148 cannot take BUFx4_ASAP7_75t_R"
}
