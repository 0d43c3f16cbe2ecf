# Global routing layers

# Keep a share of each layer free for the detailed router: most on Metal2 and
# Metal3, where the cells' pins are reached, less above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(SIGNAL_LAYERS)
