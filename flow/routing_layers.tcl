# SIGNAL LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY RESERVED FOR THE DETAILED ROUTER
# Metal2 reaches every cell pin and carries the macro pins, so it keeps the
# most room. These shares apply to global routing only; the placer sees the
# platform's own small adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
