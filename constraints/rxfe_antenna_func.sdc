# Antenna partition, functional mode

create_clock -name clk -period 8.51 [get_ports clk]

# Scan is off in normal operation, so the clock gates and scan muxes take
# their functional inputs.
# The flow leaves both free (RXFE_SCAN_FREE), so that they get a buffer tree
# and the scan paths get hold repair. They change only in test, where the
# shift mode times their setup at 50 ns, so the flow keeps only their hold.
if {![info exists ::env(RXFE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

source constraints/rxfe_antenna_electrical.sdc
source constraints/rxfe_antenna_budgets.sdc
