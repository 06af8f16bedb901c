# Routing layers and global-route capacity of the antenna partition
# Read at the floorplan and again before global routing, once the SRAMs
# stand where they belong.

source $::env(RXFE_FLOW_DIR)/rxfe_antenna/setup.tcl

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Crowded Metal2 slows detailed routing most, so global routing leaves it
# the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
foreach layer {Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0.15
}

# Metal5 and TopMetal1 stay open over the SRAMs, whose obstructions stop at
# Metal4. With both closed, the filterbank's nets from one side of the even
# 64x64 to the other ran up to 1.5 mm round the column (-9.5 ns), and with
# Metal5 alone closed detailed routing fell behind (sram_routing.tcl). The
# Metal4 strip at the even 64x64 needs the SRAMs placed, which at the
# floorplan, where this is read first, they are not yet.
if {[[find_sram even] isPlaced]} {
  source $::env(RXFE_FLOW_DIR)/rxfe_antenna/sram_routing.tcl
}
