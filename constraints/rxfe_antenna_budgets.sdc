# Port budgets of the antenna partition at 8.51 ns
#
# Each budget is the top's share of the cycle at the partition pin, counted
# from the mean clock arrival at the registers. An input's budget is the top
# port budget, or the clock-to-output of a top register (0.5 ns), plus the
# top's wire to the pin at 0.45 ns per mm of buffered wire. An output's budget
# is the wire to the top register that takes it, plus that register's input
# logic and setup. The farthest partition of the 7,160 x 1,520 um top sets
# each figure, rounded up:
#
#   iq_*            port 50% (4.26) + 0.1 mm corridor and port buffer (0.3)   4.60 ns
#   grid_*          port 45% (3.83) + the same 0.3                            4.20 ns
#   gsm_out_ready   FIFO flag (0.7) + 4.2 mm from the strip's centre          2.70 ns
#   cfg_*, rst_n,   register (0.5) + 7.7 mm from the strip's west end         4.25 ns
#   mbist_start
#   scan ports      port 40% (3.40) + 7.3 mm from the west edge               6.80 ns
#
#   grid_out_*      0.15 mm to the top register below the pins, and setup     1.70 ns
#   gsm_out_*       2.9 mm to the GSM merge FIFOs, write enable and setup     2.55 ns
#   cfg_rdata,      6.5 mm to the strip's west end, read mux and setup        3.60 ns
#   mbist_*, status_flags
#   scan_out        port 40% (3.40) + 7.3 mm to the west edge                 6.80 ns

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs
set_input_delay {*}$outside -max 4.60 [get_ports {iq_data[*] iq_valid}]
set_input_delay {*}$outside -max 4.20 [get_ports {grid_data[*] grid_valid grid_first}]
set_input_delay {*}$outside -max 2.70 [get_ports gsm_out_ready]
set_input_delay {*}$outside -max 4.25 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*] mbist_start rst_n}]
set_input_delay {*}$outside -max 6.80 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]

# Outputs
set_output_delay {*}$outside -max 1.70 [get_ports {grid_out_data[*] grid_out_valid grid_out_first grid_out_last}]
set_output_delay {*}$outside -max 2.55 [get_ports {gsm_out_data[*] gsm_out_valid gsm_out_carrier[*]}]
set_output_delay {*}$outside -max 3.60 [get_ports {cfg_rdata[*] mbist_done mbist_fail[*] status_flags[*]}]
set_output_delay {*}$outside -max 6.80 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [all_outputs]
