# Routing layers and global-route capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
# Clock nets keep to Metal4 and Metal5, so their long horizontal runs lie on
# Metal5, where they are estimated.
set_wire_rc -clock -layer Metal5

# Reserve most of Metal2 and half of Metal3 for cell pin access, as in the
# quadrant.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
