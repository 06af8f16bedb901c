# Top, functional mode

create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck -period 100.0 [get_ports tck]

# Scan is off in normal operation, so the clock gates, scan muxes and reset
# bypass take their functional inputs.
# The flow leaves both free (RXFE_SCAN_FREE), so that they get a buffer tree
# and the scan paths get hold repair. scan_en changes only in test, where the
# shift mode times its setup and hold at 50 ns, and test_mode is static, so
# the flow keeps only their hold at this period.
if {![info exists ::env(RXFE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

source constraints/rxfe_top_electrical.sdc
source constraints/rxfe_top_crossings.sdc
source constraints/rxfe_top_resets.sdc
source constraints/rxfe_top_budgets.sdc
