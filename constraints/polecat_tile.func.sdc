# core clock
create_clock -name clk -period 926 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift off in functional mode, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# port loads
set_load 10 [all_outputs]

# every tile port is registered inside the tile and, but for the scan inputs,
# by a register of the top, so the channel between the two takes most of the
# cycle. of the 898 ps left after setup uncertainty, 640 ps go outside (the
# top register's clock to output, the channel wire and its repeaters) and
# 258 ps stay inside for the pin's buffer and wire and the port register.
# the scan inputs take the same split, their outside being a block pin and
# the top's wire to the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 640 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 640 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
