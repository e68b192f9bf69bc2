# PARTITION BUSES
# Every port of jtr_path but its clock belongs to exactly one bus.
set partition_buses {
    west_samples {ant_iq ant_valid}
    exchange_in {xi_iq xi_valid}
    exchange_out {xo_iq xo_valid}
    stream {str_soft str_dec str_valid}
    timing_error {ted_err ted_valid}
    phase_update {phase_step phase_skip phase_valid}
    config_write {cfg_we cfg_addr cfg_wdata}
    config_read {cfg_rdata}
    resets {rst_n cfg_rst_n}
    scan {scan_en scan_in scan_out}
}

# The pins of one placement as a dict of bus and pins. A port that no bus names stops the run, so that
# a new port can't drop out of the checks unseen.
proc bus_pins {partition} {
    global partition_buses
    set found {}
    dict for {bus ports} $partition_buses {
        dict set found $bus {}
    }
    foreach pin [get_pins $partition/*] {
        regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $partition/] end] {} port
        if {$port eq "clk"} continue
        set owner ""
        dict for {bus ports} $partition_buses {
            if {$port in $ports} {
                set owner $bus
            }
        }
        if {$owner eq ""} {
            error "buses: port $port of $partition belongs to no bus"
        }
        dict lappend found $owner $pin
    }
    dict for {bus pins} $found {
        if {![llength $pins]} {
            error "buses: $partition has no pin of bus $bus"
        }
    }
    return $found
}
