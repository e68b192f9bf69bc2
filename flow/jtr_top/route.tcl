set_routing_layers -signal $signal_layers

# ROUTING RESOURCES
# The top's cells stand sparse, so pin access takes less of Metal2 and Metal3 than in the partition.
# With the partition's 0.65 and 0.5 the router ran out of tracks along the partitions' pin edge.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# CLOCK TRUNK
# Nets of the clock that reach no register or macro keep to Metal4 and above, and the trunk's nets
# are routed ahead of the signals.
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
route_first [lsort [lmap net [[ord::get_db_block] getNets] { expr {[string match clk_trunk_* [$net getName]] ? [$net getName] : [continue]} }]]
