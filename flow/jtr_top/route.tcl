set_routing_layers -signal $signal_layers

# ROUTING RESOURCES
# The top's cells stand sparse, so pin access takes less of Metal2 and Metal3 than in the partition.
# With the partition's 0.65 and 0.5 the router ran out of tracks along the partitions' pin edge.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
