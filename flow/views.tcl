set input $::env(BUILD_DIR)/final.odb
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
# the driver of the clock port would enter every arc of the model, so the
# views are timed from the functional constraints alone
set sdc_files [list constraints/$::env(LEVEL).func.sdc]
source flow/open.tcl

set views $build/views
file mkdir $views
set name $level
set suffix [dict get {slow ss typical tt fast ff} $corner]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${name}_$suffix.spef
read_spef -corner $corner $views/${name}_$suffix.spef
write_timing_model -corner $corner -library_name ${name}_$suffix $views/${name}_$suffix.lib

# layout views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells $filler_cells $views/$name.v
}
