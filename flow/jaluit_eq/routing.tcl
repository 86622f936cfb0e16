# Top routing resources

# Keep signals on Metal2 to Metal5, with most of Metal2 left to pin access
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set top_signal_layer Metal5

# The slices' port budgets, which every stage from placement on repairs towards
source [file join [file dirname [info script]] budgets.tcl]
