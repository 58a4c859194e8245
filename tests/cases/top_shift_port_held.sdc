# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode, every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode, each reset synchroniser passes its reset pin straight through
set_case_analysis 1 [get_ports scan_mode]

# port loads
set_load 10 [all_outputs]

# the tester takes 4 ns of the 10 ns shift cycle on each side, which leaves
# 6 ns to the top's wire and the tiles, as the tiles' shift constraints
# assume. bit 33 of the scan ports is the reg_clk chain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]
set core_inputs [get_ports {seg_valid* seg_data* seg_crossing* scan_en scan_mode}]
set core_outputs [get_ports {cand_valid cand_last cand_data* cand_crossing*}]
for {set bit 0} {$bit < 33} {incr bit} {
  lappend core_inputs {*}[get_ports "scan_in\[$bit\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$bit\]"]
}
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[33]}]
set port_outputs [get_ports {reg_ack reg_rdata* scan_out[33]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$port -max 4000 $port_inputs
set_input_delay {*}$port -min 0 $port_inputs
set_output_delay {*}$port -max 4000 $port_outputs
set_output_delay {*}$port -min 0 $port_outputs

# asynchronous resets. in test mode each reset reaches its domain's
# flip-flops through the synchroniser's bypass and is held by the tester, so
# there is no hold check and the wire is bounded by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings between clk and reg_clk, bounded by one shift period with no
# hold check, as in functional mode
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
