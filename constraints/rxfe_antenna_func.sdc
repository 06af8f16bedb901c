# Antenna partition, functional mode

create_clock -name clk -period 8.51 [get_ports clk]

# Scan is off in normal operation, so the clock gates and scan muxes take
# their functional inputs.
# The flow leaves both free (RXFE_SCAN_FREE), so that they get a buffer tree
# and the scan paths get hold repair. scan_en changes only in test, where the
# shift mode times its setup and hold at 50 ns; test_mode is static. So the
# flow keeps only their hold at this period. The timing views
# (RXFE_ABSTRACT) keep the setup arcs of both, which the top's shift mode
# times.
if {![info exists ::env(RXFE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {![info exists ::env(RXFE_ABSTRACT)]} {
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

source constraints/rxfe_antenna_electrical.sdc
source constraints/rxfe_antenna_budgets.sdc
