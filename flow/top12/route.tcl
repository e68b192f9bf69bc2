source flow/jtr_top/route.tcl

# CLOCK TRUNK
# Nets of the clock that reach no register or macro keep to Metal4 and above, and the trunk's nets
# are routed ahead of the signals.
set_routing_layers -signal $signal_layers -clock Metal4-TopMetal1
route_first [lsort [lmap net [[ord::get_db_block] getNets] { expr {[string match clk_trunk_* [$net getName]] ? [$net getName] : [continue]} }]]
