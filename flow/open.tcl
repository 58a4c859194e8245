set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.settings.tcl
set_thread_count $::env(THREADS)

# design, from the netlist or from the previous stage
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
}
# libraries, at SS alone unless the stage names its corners
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
if {[file extension $input] ne ".odb"} {
  read_verilog $input
  link_design $level
}

set_dont_use $::env(DONT_USE)

# functional constraints with their port drivers, and the kit's wire values
if {![info exists sdc_files]} {
  set sdc_files [list constraints/$level.func.sdc constraints/$level.drivers.sdc]
}
source scripts/design_checks.tcl
foreach sdc $sdc_files {
  read_sdc_checked $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
