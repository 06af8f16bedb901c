# Top: scan flops, before the power grid (scan_replace crashes on IHP once
# the grid exists)

source $::env(RXFE_FLOW_DIR)/common/scan.tcl

scan_insert_flops scan_en
