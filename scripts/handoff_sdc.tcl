set netlist $::env(HANDOFF_NETLIST)
set module $::env(HANDOFF_MODULE)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set written $::env(HANDOFF_WRITTEN)
set spef_files $::env(HANDOFF_SPEF)
set macro_lef [expr {[info exists ::env(HANDOFF_MACRO_LEF)] ? $::env(HANDOFF_MACRO_LEF) : ""}]
set macro_libs [expr {[info exists ::env(HANDOFF_MACRO_LIBS)] ? $::env(HANDOFF_MACRO_LIBS) : {}}]
set corners {slow typical fast}
foreach file [list $netlist $mode_sdc {*}$macro_lef {*}[dict values $spef_files] {*}[dict values $macro_libs]] {
  if {![file readable $file] || [file size $file] == 0} {
    error "hand-off constraints: cannot read $file"
  }
}
foreach corner $corners {
  if {![dict exists $spef_files $corner]} {
    error "hand-off constraints: no parasitics for corner $corner"
  }
}

# Routed netlist at every corner in one session, so that each reference pin
# is the register nearest the mean clock arrival at all three. The macro's
# abstract marks the tiles as blocks, which the helper leaves out.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(CELL_LEFS) {*}$macro_lef] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  if {[dict exists $macro_libs $corner]} {
    read_liberty -corner $corner [dict get $macro_libs $corner]
  }
}
read_verilog $netlist
link_design $module
foreach corner $corners {
  read_spef -corner $corner [dict get $spef_files $corner]
}

# The mode's constraints with the clock tree built, after the parasitics as
# sign-off reads them. The drivers file comes after the mode's file in every
# session, so it is left out here. The timer's capture of messages returns
# an error as its value, so the reading is caught inside it.
set ::clock_tree_built 1
set failed [with_output_to_variable messages [list catch [list read_sdc $mode_sdc] ::read_result]]
puts -nonewline $messages
if {$failed ne "0"} {
  error "hand-off constraints: $mode_sdc stopped: $::read_result"
}
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing|names nothing} $line]} {
    error "hand-off constraints: $mode_sdc matches nothing: $line"
  }
}
write_sdc -no_timestamp $written
if {![file exists $written] || [file size $written] == 0} {
  error "hand-off constraints: $written was not written"
}
puts "hand-off constraints: $mode_sdc as read on $netlist written to $written"
