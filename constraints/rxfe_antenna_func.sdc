# Antenna partition, functional mode

create_clock -name clk -period 8.51 [get_ports clk]

# Scan is off in normal operation, so the clock gates and scan muxes take
# their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rxfe_antenna_electrical.sdc
source constraints/rxfe_antenna_budgets.sdc
