# Antenna partition, memory BIST at speed

create_clock -name clk -period 8.51 [get_ports clk]

# BIST runs with scan off, as in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rxfe_antenna_electrical.sdc
source constraints/rxfe_antenna_budgets.sdc
