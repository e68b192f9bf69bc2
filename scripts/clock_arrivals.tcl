# INTERFACE SKEW
# Each data port of a partition is registered next to its pin. The skew of a port is the largest
# difference in clock arrival between a register inside behind it and a register outside that it
# meets, each arrival midway between early and late.
proc arrival {clock_pin} {
    expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}
}

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        if {[get_property $pin is_register_clock]} {
            dict set found [get_full_name $pin] $pin
            continue
        }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == true"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    return $found
}

proc interface_skew {partition} {
    set worst 0.0
    set worst_pair {}
    set pairs 0
    set inside_arrivals {}
    foreach port [get_pins $partition/*] {
        regsub {\[\d+\]$} [string range [get_full_name $port] [string length $partition/] end] {} name
        if {$name in {clk rst_n cfg_rst_n}} continue
        if {[get_property $port direction] eq "input"} {
            set inside [register_clock_pins [get_fanout -from $port -endpoints_only -flat]]
            set outside [register_clock_pins [get_fanin -to $port -startpoints_only -flat]]
        } else {
            set inside [register_clock_pins [get_fanin -to $port -startpoints_only -flat]]
            set outside [register_clock_pins [get_fanout -from $port -endpoints_only -flat]]
        }
        set inside [dict filter $inside key $partition/*]
        set outside [dict filter $outside script {key value} { expr {![string match $partition/* $key]} }]
        dict for {inner inner_pin} $inside {
            set inner_time [arrival $inner_pin]
            lappend inside_arrivals $inner_time
            dict for {outer outer_pin} $outside {
                set skew [expr {abs($inner_time - [arrival $outer_pin])}]
                incr pairs
                if {$skew > $worst} {
                    set worst $skew
                    set worst_pair [list $inner $outer]
                }
            }
        }
    }
    list $worst $pairs $worst_pair $inside_arrivals
}

# The top's own registers and SRAMs, those outside every partition. Spare flops are left out: their
# clock pins are tied, so they have no arrival.
proc top_clock_pins {} {
    set found {}
    foreach clock_pin [get_pins -hierarchical */* -filter "is_register_clock == true"] {
        set name [get_full_name $clock_pin]
        if {[regexp {^u_path[0-3]/} $name] || [string match spare_* $name]} continue
        lappend found $clock_pin
    }
    return $found
}
