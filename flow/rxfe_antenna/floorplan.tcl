# Antenna partition: scan flops, after the die and core are set

source $::env(RXFE_FLOW_DIR)/common/scan.tcl

# scan_replace crashes on IHP once the power grid exists, so the flops are
# swapped here, before the grid.
scan_insert_flops scan_en
