# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode, every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# port loads
set_load 10 [all_outputs]

# shift data comes to the tile from a block scan pin and leaves it for a
# flip-flop of the top, so the outside takes 6 ns of the 10 ns shift cycle,
# the tester's 4 ns and the top's wire, and the tile keeps the rest
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 6000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
