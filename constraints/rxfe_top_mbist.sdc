# Top, memory BIST at speed, started and read through the TAP

create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck -period 100.0 [get_ports tck]

# BIST runs with scan off, as in normal operation, so the clock gates, scan
# muxes and reset bypass take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rxfe_top_electrical.sdc
source constraints/rxfe_top_crossings.sdc
source constraints/rxfe_top_resets.sdc
source constraints/rxfe_top_budgets.sdc
