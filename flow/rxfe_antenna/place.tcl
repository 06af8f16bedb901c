# Scan chains by location, after the first global placement

source $::env(RXFE_FLOW_DIR)/common/scan.tcl

scan_stitch 8 scan_in scan_out 40.0
