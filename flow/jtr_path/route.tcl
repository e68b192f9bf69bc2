set_routing_layers -signal $signal_layers

# ROUTING RESOURCES
# Metal2 and Metal3 are left mostly to pin access, which shortens detailed routing on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
