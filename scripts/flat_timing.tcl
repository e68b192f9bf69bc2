set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
source scripts/flat_design.tcl

source scripts/clock_arrivals.tcl
set top_arrivals [lmap clock_pin [top_clock_pins] { arrival $clock_pin }]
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

# BUS ROUTES
# The top's part of every route of every bus, wire and repeaters with any top logic between. An
# output's route runs from the partition's output buffer to the first cell past the top, a top
# endpoint or another partition's input buffer. An input's route runs from the last cell before the
# top, the top's startpoint or another partition's output buffer, to the first cell behind the pin.
# Both ends so lie as the exchange routes' do, stubs inside the partitions included.

# Each point of a path as name, direction, arrival, net and cell, read at once.
proc path_points {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net ""
        set cell ""
        if {![get_property $pin is_port]} {
            set net [get_full_name [get_property $pin net]]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
        }
        lappend found [list [get_full_name $pin] [get_property $pin direction] [get_property $point arrival] $net $cell]
    }
    return $found
}

proc in_partition {name} {
    regexp {^u_path[0-3]/} $name
}

proc route_span {points start end} {
    set repeaters 0
    set logic 0
    foreach point [lrange $points [expr {$start + 1}] [expr {$end - 1}]] {
        lassign $point name direction arrival net cell
        if {$direction ne "output" || $cell eq ""} continue
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $cell]} {
            incr repeaters
        } else {
            incr logic
        }
    }
    set delay [expr {[lindex $points $end 2] - [lindex $points $start 2]}]
    list $delay [lindex $points $start 0] [lindex $points $end 0] $repeaters $logic
}

# From the output buffer on a bus net to the first partition pin after it, else to the endpoint.
proc output_span {points bus_nets} {
    set start -1
    set index 0
    foreach point $points {
        lassign $point name direction arrival net
        if {$start < 0} {
            if {$direction eq "output" && [dict exists $bus_nets $net]} {
                set start $index
                set bus_net $net
            }
        } elseif {[in_partition $name]} {
            return [linsert [route_span $points $start $index] 1 $bus_net]
        }
        incr index
    }
    if {$start < 0} {
        error "bus routes: a path to [lindex $points end 0] shows no output buffer on the bus"
    }
    linsert [route_span $points $start [expr {[llength $points] - 1}]] 1 $bus_net
}

# From the last partition pin before a bus load, else from the startpoint, to that load.
proc input_span {points loads} {
    set end -1
    set index 0
    foreach point $points {
        if {[dict exists $loads [lindex $point 0]]} {
            set end $index
            break
        }
        incr index
    }
    if {$end < 0} {
        error "bus routes: a path to [lindex $points end 0] passes no load of the bus"
    }
    set start 0
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        if {[in_partition [lindex $points $index 0]]} {
            set start $index
            break
        }
    }
    linsert [route_span $points $start $end] 1 [dict get $loads [lindex $points $end 0]]
}

# A startpoint by its port or register, as the fan-in search and a path's first point give it.
proc startpoint_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    get_full_name [get_cells -of_objects $pin]
}

proc source_name {point} {
    lassign $point name direction arrival net cell
    expr {$cell eq "" ? $name : [file dirname $name]}
}

# The longest span of each route, keyed by its ends.
proc add_span {spans_name span} {
    upvar $spans_name spans
    set ends [lrange $span 2 3]
    if {![dict exists $spans $ends] || [lindex $span 0] > [lindex [dict get $spans $ends] 0]} {
        dict set spans $ends $span
    }
}

# A route is timed at both edges of its bus pin or load. Each edge takes one wide search for each
# direction of the bus, then one for each pin or startpoint and load that the wide one left out.
proc bus_routes {pins} {
    set outputs {}
    set loads {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "output"} {
            dict set outputs $name $pin
        } else {
            foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
                dict set loads [get_full_name $load] $name
            }
        }
    }

    set spans {}
    set timed {}
    foreach edge {rise fall} {
        # OUTPUTS
        set covered {}
        if {[dict size $outputs]} {
            foreach path [find_timing_paths -${edge}_through [dict values $outputs] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count [expr {2 * [dict size $outputs]}]] {
                set span [output_span [path_points $path] $outputs]
                dict set covered [lindex $span 1] 1
                add_span spans $span
            }
        }
        dict for {name pin} $outputs {
            if {[dict exists $covered $name]} continue
            foreach path [find_timing_paths -${edge}_through $pin -path_delay max -group_path_count 100000 -endpoint_path_count 2] {
                add_span spans [output_span [path_points $path] $outputs]
                dict set covered $name 1
            }
        }
        set timed [dict merge $timed $covered]

        # INPUTS
        set covered {}
        if {[dict size $loads]} {
            foreach path [find_timing_paths -${edge}_through [get_pins [dict keys $loads]] -path_delay max \
                    -group_path_count [expr {20 * [dict size $loads]}] -endpoint_path_count 2] {
                set points [path_points $path]
                set span [input_span $points $loads]
                dict set covered [list [source_name [lindex $points 0]] [lindex $span 3]] 1
                dict set timed [lindex $span 1] 1
                add_span spans $span
            }
        }
        dict for {load name} $loads {
            foreach startpoint [get_fanin -to [get_pins $name] -startpoints_only -flat] {
                if {[dict exists $covered [list [startpoint_name $startpoint] $load]]} continue
                set path [lindex [find_timing_paths -from $startpoint -${edge}_through [get_pins $load] -path_delay max] 0]
                if {$path eq ""} continue
                add_span spans [input_span [path_points $path] [dict create $load $name]]
                dict set timed $name 1
            }
        }
    }

    set untimed {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $timed $name]} {
            regsub {\[\d+\]$} [file tail $name] {} port
            dict set untimed $port 1
        }
    }
    list $spans [dict size $timed] [dict keys $untimed]
}

# The points of the 1024th to the 2047th path that a session finds can't be read, so a wide search
# uses those up before the bus searches, which find thousands. An unreadable point still stops the run.
set spent 0
while {$spent < 2048} {
    set found [llength [find_timing_paths -path_delay max -group_path_count 2048 -endpoint_path_count 4]]
    if {!$found} {
        error "bus routes: the design shows no timed path"
    }
    incr spent $found
}

puts $channel "BUS ROUTES"
foreach partition $partitions {
    dict for {bus pins} $buses($partition) {
        lassign [bus_routes $pins] spans timed untimed
        if {![dict size $spans]} {
            puts $channel [format "bus %s %s: untimed over %d pins" $partition $bus [llength $pins]]
            continue
        }
        set longest {}
        foreach span [dict values $spans] {
            if {![llength $longest] || [lindex $span 0] > [lindex $longest 0]} {
                set longest $span
            }
        }
        lassign $longest delay name start end repeaters logic
        set line [format "bus %s %s: longest route %.3f ns over %d routes, %s (%s to %s), top cells %d (repeaters %d, logic %d), %d of %d pins timed" \
            $partition $bus $delay [dict size $spans] $name $start $end [expr {$repeaters + $logic}] $repeaters $logic \
            $timed [llength $pins]]
        if {[llength $untimed]} {
            append line ", untimed [join $untimed ,]"
        }
        puts $channel $line
    }
}

# READ PATH
# The register read that FLAT_READ_FROM names, from its registers to the register file's read data, on
# to the AXI slave's read data registers and out at s_axi_rdata. Only the data pins count as ends, since
# a scan input can be fed from a register of the same read.
proc read_pins {pattern pin} {
    set pins [get_pins -quiet $pattern/$pin]
    if {![llength $pins]} {
        error "read path: no pin $pin matches $pattern"
    }
    return $pins
}

if {[info exists ::env(FLAT_READ_FROM)]} {
    set start $::env(FLAT_READ_FROM)
    set segments [list \
        $start [read_pins $start CLK] u_regfile.ack_rdata* [read_pins u_regfile.ack_rdata* D] \
        u_regfile.ack_rdata* [read_pins u_regfile.ack_rdata* CLK] u_axi_slave.s_axi_rdata* [read_pins u_axi_slave.s_axi_rdata* D] \
        u_axi_slave.s_axi_rdata* [read_pins u_axi_slave.s_axi_rdata* CLK] s_axi_rdata* [get_ports s_axi_rdata*]]
    puts $channel "READ PATH"
    foreach {check delay} {setup max hold min} {
        foreach {from_name from to_name to} $segments {
            set paths [find_timing_paths -from $from -to $to -path_delay $delay -sort_by_slack \
                -group_path_count [llength $to] -endpoint_path_count 1]
            set ends {}
            foreach path $paths {
                dict set ends [get_full_name [get_property $path endpoint]] 1
            }
            if {![llength $paths]} {
                puts $channel [format "read %s %s to %s: untimed at %d endpoints" $check $from_name $to_name [llength $to]]
                continue
            }
            set worst [lindex $paths 0]
            puts $channel [format "read %s %s to %s: slack %.3f ns at %d of %d endpoints, worst %s to %s" \
                $check $from_name $to_name [get_property $worst slack] [dict size $ends] [llength $to] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
    }
}

# HOLD PATHS
# The register that FLAT_HOLD_REGISTER names: out to the loop update and to the read data, into its data
# and scan inputs, and out to the scan input of the next flop in its chain. The muxes and that flop are
# found from the register's output net, so an edit that went elsewhere stops the run here.
proc hold_load {loads what} {
    if {[llength $loads] != 1} {
        error "hold paths: [llength $loads] loads of $::hold_register/Q are $what, not 1"
    }
    lindex $loads 0
}

proc output_pin {pin} {
    get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"
}

proc endpoint_names {pin} {
    lmap end [get_fanout -from $pin -endpoints_only -flat] {get_full_name $end}
}

if {[info exists ::env(FLAT_HOLD_REGISTER)]} {
    set hold_register $::env(FLAT_HOLD_REGISTER)
    if {![llength [get_cells -quiet $hold_register]]} {
        error "hold paths: no cell $hold_register"
    }
    set hold_clock [get_pins $hold_register/CLK]
    set hold_output [get_nets -of_objects [get_pins $hold_register/Q]]

    # The update mux takes the register at its select and drives the loop filter's registers, the
    # readback mux drives the register file's read data, and the next flop takes it at its scan input.
    set update_loads {}
    set readback_loads {}
    set scan_loads {}
    foreach load [get_pins -of_objects $hold_output -filter "direction == input"] {
        set port [get_property $load lib_pin_name]
        if {$port eq "SCD"} {
            lappend scan_loads $load
            continue
        }
        set ends [endpoint_names [output_pin $load]]
        if {$port eq "S" && [llength [lsearch -all -glob $ends u_loop_filter.*]]} {
            lappend update_loads $load
        }
        if {[llength [lsearch -all -glob $ends u_regfile.ack_rdata*/D]]} {
            lappend readback_loads $load
        }
    }
    set update_output [output_pin [hold_load $update_loads "mux selects that reach the loop filter"]]
    set readback_output [output_pin [hold_load $readback_loads "cells that reach the register file's read data"]]
    set successor_scan [hold_load $scan_loads "scan inputs"]
    set enable_output [get_pins -of_objects [get_nets -of_objects [get_pins $hold_register/D]] -filter "direction == output"]
    set readback_ends [get_pins [lsearch -all -inline -glob [endpoint_names $readback_output] u_regfile.ack_rdata*/D]]

    set segments [list \
        "to update" [list -from $hold_clock -through $update_output] [get_fanout -from $update_output -endpoints_only -flat] \
        "to readback" [list -from $hold_clock -through $readback_output] $readback_ends \
        "into register" {} [get_pins [list $hold_register/D $hold_register/SCD]] \
        "to scan successor" [list -from $hold_clock] $successor_scan]
    puts $channel "HOLD PATHS"
    puts $channel [format "register %s: update mux %s, readback mux %s, enable mux %s, scan successor %s" $hold_register \
        [file dirname [get_full_name $update_output]] [file dirname [get_full_name $readback_output]] \
        [file dirname [get_full_name $enable_output]] [file dirname [get_full_name $successor_scan]]]
    foreach {check delay} {setup max hold min} {
        foreach {segment from to} $segments {
            set paths [find_timing_paths {*}$from -to $to -path_delay $delay -sort_by_slack \
                -group_path_count [llength $to] -endpoint_path_count 1]
            set ends {}
            foreach path $paths {
                dict set ends [get_full_name [get_property $path endpoint]] 1
            }
            if {![llength $paths]} {
                puts $channel [format "%s %s: untimed at %d endpoints" $check $segment [llength $to]]
                continue
            }
            set worst [lindex $paths 0]
            puts $channel [format "%s %s: slack %.3f ns at %d of %d endpoints, worst %s to %s" \
                $check $segment [get_property $worst slack] [dict size $ends] [llength $to] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
    }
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
