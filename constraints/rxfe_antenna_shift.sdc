# Antenna partition, scan shift at 20 MHz

create_clock -name clk -period 50.0 [get_ports clk]

# Scan test at 20 MHz: shift and capture cycles alike. test_mode is static
# through a test (set before it, held to its end), so it is a constant here
# and opens the clock gates. scan_en is timed: it switches the scan muxes
# between shift and capture inside the test cycle, so its network's setup and
# hold at every scan flop are checked at 50 ns against its port budget below,
# and with it both the shift paths and the capture paths.
set_case_analysis 1 [get_ports test_mode]

source constraints/rxfe_antenna_electrical.sdc

# Port budgets
# The top gives every port 40% of 50 ns, and at most 3.5 ns of wire lies
# between a top port and the partition, so the partition takes 50% each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 25.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 25.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
