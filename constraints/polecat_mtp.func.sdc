# clocks
create_clock -name clk -period 926 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift off in functional mode, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# reset synchronisers in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]

# port loads
set_load 10 [all_outputs]

# segment and candidate streams
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 380 [get_ports {seg_valid* seg_data* seg_crossing*}]
set_input_delay {*}$core -min 0 [get_ports {seg_valid* seg_data* seg_crossing*}]
set_output_delay {*}$core -max 425 [get_ports {cand_valid cand_last cand_data* cand_crossing*}]
set_output_delay {*}$core -min 0 [get_ports {cand_valid cand_last cand_data* cand_crossing*}]

# register port
set port [at_mean_arrival reg_clk]
set_input_delay {*}$port -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$port -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports take the budgets of the streams and of the register port. bit
# 33 is the top's own reg_clk chain and every other bit shifts on clk.
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 33} {incr bit} {
  lappend clk_scan_in {*}[get_ports "scan_in\[$bit\]"]
  lappend clk_scan_out {*}[get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 380 $clk_scan_in
set_input_delay {*}$core -min 0 $clk_scan_in
set_output_delay {*}$core -max 425 $clk_scan_out
set_output_delay {*}$core -min 0 $clk_scan_out
set_input_delay {*}$port -max 5000 [get_ports {scan_in[33]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$port -max 5000 [get_ports {scan_out[33]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[33]}]

# asynchronous resets. each asserts at once and is released through the two
# stages of its own domain's synchroniser, so there is no hold check, and the
# wire to the synchroniser is bounded by one period of its domain.
set_max_delay -ignore_clock_latency 926 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# crossings between clk and reg_clk. the register port holds every crossing
# word steady for two cycles of the receiving clock or more before it is
# sampled, so only the skew between bits matters. it is bounded by one period
# of the faster clock, with no hold check.
set_max_delay -ignore_clock_latency 926 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 926 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
