# Timing repair after the clock tree
# The port budgets count from the mean clock arrival at the registers, which
# only the built tree gives, so the constraints are read again first.

set ::clock_tree_built 1
read_sdc $::env(RXFE_SDC)
source $::env(RXFE_FLOW_DIR)/rxfe_top/clock_fanout.tcl
estimate_parasitics -placement

set ::rxfe_clock_estimate 1
source $::env(RXFE_FLOW_DIR)/rxfe_top/clock_balance.tcl

repair_timing_helper
detailed_placement
global_connect
