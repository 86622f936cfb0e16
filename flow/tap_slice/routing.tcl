# Slice routing resources

# Keep signals on Metal2 to Metal4, with Metal3 as the only long horizontal layer
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set top_signal_layer Metal4
