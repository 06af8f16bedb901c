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

# No signal crosses an SRAM, so the straps over the column carry only power
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach role [dict keys $::sram_masters] {
  set sram [find_sram $role]
  if {![$sram isPlaced]} continue
  set box [$sram getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $micron} }]
  foreach layer {Metal5 TopMetal1} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
