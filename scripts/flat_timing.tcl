set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
source scripts/flat_design.tcl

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
            set inside [register_clock_pins [get_fanout -from $port -endpoints_only]]
            set outside [register_clock_pins [get_fanin -to $port -startpoints_only]]
        } else {
            set inside [register_clock_pins [get_fanin -to $port -startpoints_only]]
            set outside [register_clock_pins [get_fanout -from $port -endpoints_only]]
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

# The top's own registers, those outside every partition.
set top_arrivals {}
foreach clock_pin [get_pins -hierarchical */* -filter "is_register_clock == true"] {
    if {[regexp {^u_path[0-3]/} [get_full_name $clock_pin]]} continue
    lappend top_arrivals [arrival $clock_pin]
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]

# REPORT
set channel [open $report w]
puts $channel "FLAT TIMING $mode $corner"
puts $channel [format "setup: worst slack %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]
puts $channel [format "hold: worst slack %.3f ns, TNS %.3f ns" [worst_slack -min] [total_negative_slack -min]]

# Drivers without parasitics count only where they drive something; the SRAMs' unused outputs don't.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set idle 0
foreach {line name} [regexp -all -inline -line {^\s+(\S+)\s*$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    } else {
        incr idle
    }
}
puts $channel "parasitics: $unannotated loaded drivers unannotated, $idle idle drivers unannotated"
puts $channel [format "top registers: %d, mean clock arrival %.3f ns" [llength $top_arrivals] $top_mean]
foreach partition $partitions {
    lassign [interface_skew $partition] worst pairs pair inside
    set mean [expr {[llength $inside] ? [tcl::mathop::+ {*}$inside] / [llength $inside] : 0}]
    puts $channel [format "skew %s: %.3f ns over %d register pairs, boundary registers %+.3f ns from the top's mean, worst %s" \
        $partition $worst $pairs [expr {$mean - $top_mean}] [join $pair " to "]]
}

# BOUNDARY
# The worst path through each bus of each placement, setup and hold alike. The check reads setup
# from the slow corner's report and hold from the fast corner's.
source scripts/partition_buses.tcl
foreach partition $partitions {
    set buses($partition) [bus_pins $partition]
}
foreach {check delay} {setup max hold min} {
    puts $channel "BOUNDARY [string toupper $check]"
    foreach partition $partitions {
        dict for {bus pins} $buses($partition) {
            set worst [lindex [find_timing_paths -through $pins -path_delay $delay -sort_by_slack] 0]
            if {$worst eq ""} {
                puts $channel [format "boundary %s %s %s: untimed over %d pins" $check $partition $bus [llength $pins]]
                continue
            }
            puts $channel [format "boundary %s %s %s: slack %.3f ns over %d pins, worst %s to %s" $check $partition $bus \
                [get_property $worst slack] [llength $pins] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
    }
}

# EXCHANGE ROUTES
# Each exchange bit is followed to every placement, from the driver of the sender's xo pin to the first
# load behind the receiver's xi pin. The route so holds the short stubs inside both partitions too.
# Inside a partition a port's net carries the port's name, which finds both ends on the path.
puts $channel "EXCHANGE ROUTES"
foreach sender $partitions {
    set longest {}
    set routes 0
    foreach xo [dict get $buses($sender) exchange_out] {
        foreach receiver $partitions {
            set xi [dict get $buses($receiver) exchange_in]
            set xi_names [lmap pin $xi {get_full_name $pin}]
            set worst [lindex [find_timing_paths -through $xo -through $xi -path_delay max -sort_by_slack] 0]
            if {$worst eq ""} continue
            set driver {}
            set load {}
            foreach point [get_property $worst points] {
                set pin [get_property $point pin]
                set net [get_full_name [get_property $pin net]]
                set direction [get_property $pin direction]
                if {![llength $driver]} {
                    if {$direction eq "output" && $net eq [get_full_name $xo]} {
                        set driver [list [get_full_name $pin] [get_property $point arrival]]
                    }
                } elseif {$direction eq "input" && $net in $xi_names} {
                    set load [list [get_full_name $pin] [get_property $point arrival] $net]
                    break
                }
            }
            if {![llength $driver] || ![llength $load]} {
                error "exchange: the path from [get_full_name $xo] to $receiver shows no driver or no load at the pins"
            }
            incr routes
            set delay [expr {[lindex $load 1] - [lindex $driver 1]}]
            if {![llength $longest] || $delay > [lindex $longest 0]} {
                set longest [list $delay [get_full_name $xo] [lindex $load 2] [lindex $driver 0] [lindex $load 0]]
            }
        }
    }
    if {!$routes} {
        puts $channel "exchange $sender: untimed"
        continue
    }
    lassign $longest delay xo xi driver load
    puts $channel [format "exchange %s: longest route %.3f ns over %d routes, %s to %s (%s to %s)" \
        $sender $delay $routes $xo $xi $driver $load]
}

puts $channel "WORST SETUP ENDPOINTS"
with_output_to_variable text { report_checks -path_delay max -group_path_count 10 -format end }
puts $channel $text
puts $channel "WORST HOLD ENDPOINTS"
with_output_to_variable text { report_checks -path_delay min -group_path_count 10 -format end }
puts $channel $text
puts $channel "WORST SETUP PATH"
with_output_to_variable text { report_checks -path_delay max -format full_clock -digits 3 }
puts $channel $text
puts $channel "WORST HOLD PATH"
with_output_to_variable text { report_checks -path_delay min -format full_clock -digits 3 }
puts $channel $text
puts $channel "END"
close $channel
