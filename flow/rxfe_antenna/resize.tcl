# Before resizing: the fences come off (fences.tcl) and the SRAM outputs get
# their buffers (sram_buffers.tcl)
source $::env(RXFE_FLOW_DIR)/rxfe_antenna/fences.tcl
source $::env(RXFE_FLOW_DIR)/rxfe_antenna/sram_buffers.tcl
