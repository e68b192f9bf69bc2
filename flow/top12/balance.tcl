source flow/jtr_top/balance.tcl

# REGISTERS THAT MEET THE PARTITIONS
# The interface skew pairs each partition's boundary registers with the top's registers and SRAMs
# across its data ports. The partitions are balanced against the mean of these, since the mean of
# every top register takes in the AXI clock's registers, a tree level earlier and met by no partition.
proc meeting_clock_pins {} {
    global partitions
    set found {}
    foreach partition $partitions {
        foreach port [get_pins $partition/*] {
            regsub {\[\d+\]$} [string range [get_full_name $port] [string length $partition/] end] {} name
            if {$name in {clk rst_n cfg_rst_n}} continue
            if {[get_property $port direction] eq "input"} {
                set pins [get_fanin -to $port -startpoints_only]
            } else {
                set pins [get_fanout -from $port -endpoints_only]
            }
            foreach pin $pins {
                if {[get_property $pin is_port]} continue
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell ref_name] eq "jtr_path"} continue
                foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == true"] {
                    dict set found [get_full_name $clock_pin] 1
                }
            }
        }
    }
    get_pins [dict keys $found]
}

proc meeting_mean {pins} {
    set arrivals [lmap pin $pins { slow_arrival $pin }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
