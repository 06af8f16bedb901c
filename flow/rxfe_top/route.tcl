# Routing layers and global-route capacity of the top
# TopMetal2 carries power only.

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
foreach layer {Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0.15
}
