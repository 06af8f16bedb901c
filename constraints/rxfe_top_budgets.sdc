# Port budgets of the top in normal operation, against the mean clock
# arrival at the port registers, as parts of each port's own clock period

source /opt/signoff/sdc.tcl

# Antenna streams: I/Q 50% and grid 45% of 8.51 ns
set core [at_mean_arrival clk]
set iq_ports [get_ports {ant*_iq_data[*] ant*_iq_valid}]
set grid_ports [get_ports {ant*_grid_data[*] ant*_grid_valid ant*_grid_first}]
set_input_delay {*}$core -max 4.26 $iq_ports
set_input_delay {*}$core -min 0.0 $iq_ports
set_input_delay {*}$core -max 3.83 $grid_ports
set_input_delay {*}$core -min 0.0 $grid_ports

# LTE and GSM streams, 40%
set_input_delay {*}$core -max 3.41 [get_ports gsm_tready]
set_input_delay {*}$core -min 0.0 [get_ports gsm_tready]
set stream_outputs [get_ports {lte_tdata[*] lte_tvalid lte_tuser lte_tlast gsm_tdata[*] gsm_tvalid gsm_tid[*] gsm_tdest[*]}]
set_output_delay {*}$core -max 3.41 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# Scan ports, 40% of the clock of each chain. Chain 36 shifts on pclk and
# chain 37 on tck, the rest on clk.
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_chains $chain
}
set scan_inputs [get_ports [concat scan_en test_mode [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]]
set scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$core -max 3.41 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 3.41 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
foreach {clock budget chain} {pclk 8.0 36 tck 40.0 37} {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# APB3, 45% of 20 ns
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# TAP user register, 50% of 100 ns
set tap [at_mean_arrival tck]
set tap_inputs [get_ports {tap_tdi tap_sel tap_capture tap_shift tap_update}]
set_input_delay {*}$tap -max 50.0 $tap_inputs
set_input_delay {*}$tap -min 0.0 $tap_inputs
set_output_delay {*}$tap -max 50.0 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tap_tdo]
