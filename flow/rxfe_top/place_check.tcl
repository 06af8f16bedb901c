# Stop at placement on an illegal macro or an unconnected supply pin

source $::env(RXFE_FLOW_DIR)/common/checks.tcl

# Port and repair buffers come in after the grid
global_connect

check_macros
check_supplies
