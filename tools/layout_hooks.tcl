# The layout tool leaves the nets of ports under case analysis unbuffered unless told, and scan_en is one of them.
set repair_design_args {-case_ports}

# The global router does not stop on overflow: it lays wires off the tracks of the upper layers and
# warns with GRT-9013.
proc global_route_overflowed {messages} {
    regexp {GRT-9013} $messages
}

# The router takes these nets first, and they give way last.
proc route_first {nets} {
    global detailed_route_args
    lappend detailed_route_args -first_nets $nets
}
