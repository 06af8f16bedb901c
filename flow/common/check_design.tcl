# Placed design against one mode's constraints, after legal placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DATABASE)
source $::env(RXFE_FLOW_DIR)/common/checks.tcl

check_constraints $::env(SDC)
check_macros
check_supplies 1
