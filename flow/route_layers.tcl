# ==============================================================================
# route_layers.tcl    Global route layers and capacity
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access, so it is held back hardest. This keeps the
# detailed router out of crowded Metal2 and roughly halves its run time. The
# placer never sees these values, because they are set at this stage only.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
