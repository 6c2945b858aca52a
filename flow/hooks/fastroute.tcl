# ============================================================================
# fastroute.tcl : routing layers and capacity adjustments
# ============================================================================

# TopMetal2 belongs to the chip grid. Clock nets that drive no register, the
# trunk among them, stay on Metal5 and TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

# capacity kept back per layer
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
