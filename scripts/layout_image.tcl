foreach file [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(IMAGE_DEF)] {
  if {![file readable $file]} {
    error "layout image: cannot read $file"
  }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, and signal wires if asked, without the grid and the fill. cells
# named by IMAGE_HIGHLIGHT are drawn in a highlight colour, which needs the
# GUI: it runs offscreen and is given the die as the area to draw.
set area {}
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  set marked [select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 0]
  if {!$marked} {
    error "layout image: no cell matches $::env(IMAGE_HIGHLIGHT)"
  }
  puts "layout image: $marked cells highlighted"
  gui::fit
  set die [[ord::get_db_block] getDieArea]
  set area [list -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]]
}
save_image {*}$area -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option [list {Shape Types/Routing/*} $::env(IMAGE_WIRES)] $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
  error "layout image: no picture was written"
}
