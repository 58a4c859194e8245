source [file join [file dirname [info script]] top_settings.tcl]

# one corner a session, since with several corners loaded the fast view
# takes the slow corner's clock to output
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set view_tile_lib $::env(VIEW_TILE_LIB)
set views $build/views

set_thread_count $thread_count
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $tile_lef
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $view_tile_lib
read_db $build/final.odb

# functional constraints alone, because a driving cell on the clock port
# would enter every arc of the model
set ::clock_tree_built 1
read_sdc_checked constraints/$top_name.func.sdc
read_spef -corner $corner $views/$top_name.spef

write_timing_model -corner $corner -library_name ${top_name}_$suffix $views/${top_name}_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_name.lef
}
foreach file [list $views/${top_name}_$suffix.lib {*}[expr {$corner eq "slow" ? "$views/$top_name.lef" : ""}]] {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file was not written"
  }
}
