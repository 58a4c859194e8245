source [file join [file dirname [info script]] top_settings.tcl]

set ::clock_tree_built 1
read_libraries
read_db $build/final.odb

# the final netlist without fill, and the parasitics of the top's own wires,
# for flat timing with the tiles' netlist and parasitics. ASAP7 has one set
# of extraction rules, so one file serves every corner.
set views $build/views
file mkdir $views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$top_name.spef
write_verilog -remove_cells $filler_cells $views/$top_name.v
foreach file [list $views/$top_name.spef $views/$top_name.v] {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file was not written"
  }
}
