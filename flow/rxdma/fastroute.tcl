# Global routing layers and capacity

# Metal2 carries most pin access and Metal3 the short horizontal hops; the
# upper layers are kept nearly free for the long data buses.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal2-Metal5
