# Top, scan shift at 20 MHz on every clock

create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
create_clock -name tck -period 50.0 [get_ports tck]

# Scan test at 20 MHz, shift and capture cycles alike. test_mode is static
# through a test, so it is a constant here: the clock gates open and the
# reset synchronizers bypassed. scan_en is timed, since it switches the scan
# muxes between shift and capture within the test cycle, and with it both
# the shift paths and the capture paths.
set_case_analysis 1 [get_ports test_mode]

source constraints/rxfe_top_electrical.sdc
set ::rxfe_crossing_registers 1
source constraints/rxfe_top_crossings.sdc

# Port budgets, 40% of 50 ns on every port, against the core clock, or the
# port's own clock for APB and TAP. The tester drives presetn and trst_n like
# any other input here, and in test mode they bypass the synchronizers, so
# they are timed against their own clocks.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set tap [at_mean_arrival tck]
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_chains $chain
}
set apb_inputs [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] scan_in[36]}]
set tap_inputs [get_ports {trst_n tap_tdi tap_sel tap_capture tap_shift tap_update scan_in[37]}]
set core_inputs [get_ports [concat {ant*_iq_data[*] ant*_iq_valid ant*_grid_data[*] ant*_grid_valid ant*_grid_first
  gsm_tready scan_en test_mode} [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]]
set core_outputs [get_ports [concat {lte_tdata[*] lte_tvalid lte_tuser lte_tlast gsm_tdata[*] gsm_tvalid gsm_tid[*]
  gsm_tdest[*]} [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[36]}]
set tap_outputs [get_ports {tap_tdo scan_out[37]}]
foreach {reference inputs outputs} [list $core $core_inputs $core_outputs $apb $apb_inputs $apb_outputs \
    $tap $tap_inputs $tap_outputs] {
  set_input_delay {*}$reference -max 20.0 $inputs
  set_input_delay {*}$reference -min 0.0 $inputs
  set_output_delay {*}$reference -max 20.0 $outputs
  set_output_delay {*}$reference -min 0.0 $outputs
}

# rst_n also feeds the core reset's synchronizers in the pclk and tck domains,
# and a clk-referenced input delay of 20 ns cannot meet their 8.5 ns crossing
# bound (-20.88 ns). It is bounded like an asynchronous port instead, as in
# func.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
