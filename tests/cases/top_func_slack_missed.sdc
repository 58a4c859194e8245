# The functional constraints with 60 ps more clock uncertainty for setup and
# for hold, more than the block's flat slack at SS, so flat timing must stop
# on a setup and a hold miss. The setup margin stands for a clk period cut
# from 926 to 866 ps.
source constraints/polecat_mtp.func.sdc
set_clock_uncertainty -setup 88 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 70 [get_clocks {clk reg_clk}]
