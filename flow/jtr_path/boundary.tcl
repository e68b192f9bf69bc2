# BOUNDARY REGISTERS
# The top pairs the registers next to the ports with its own across each bus, and its interface skew
# counts every pair, so those registers should see the clock together. Each leaf that drives one of
# them is sized, within its family and no smaller than strength 4, which keeps the clock slew at the
# registers under the specification's 150 ps, toward the boundary registers' mean arrival at slow.
# The clock, resets and scan enable reach no boundary register in that sense and are left out. The
# trim runs on placement estimates after the tree, and again on extracted parasitics after routing.
proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {![regexp {\(\w+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clock: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { slow_arrival $pin }]] / [llength $pins]}
}

proc estimate {} {
    if {![info exists ::routed]} {
        estimate_parasitics -placement
    }
}

estimate
set boundary {}
foreach port [get_ports *] {
    if {[get_name $port] in {clk rst_n cfg_rst_n scan_en}} continue
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == true"] {
            dict set boundary [get_full_name $clock_pin] $clock_pin
        }
    }
}
set boundary_pins [dict values $boundary]
set leaves {}
foreach pin $boundary_pins {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend leaves [get_full_name $driver] $pin
}
set target [mean_arrival $boundary_pins]
set sized 0

# A leaf moves only its own registers. Where every leaf below one branch cell stays late or early, as
# under an inverter of strength 2 that the tree left driving seven leaves of strength 8, the branch
# cell is sized first, within its family and from strength 2 up, toward the same mean.
set branches {}
dict for {leaf pins} $leaves {
    set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
    set branch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    if {$branch ne ""} {
        dict lappend branches [get_full_name $branch] {*}$pins
    }
}
dict for {branch pins} $branches {
    set before [expr {[mean_arrival $pins] - $target}]
    if {abs($before) <= 0.015 || ![regexp {^(sg13g2_(?:buf|inv))_\d+$} [get_property [get_cells $branch] ref_name] -> family]} continue
    set best {}
    foreach strength {16 8 4 2} {
        replace_cell [get_cells $branch] ${family}_$strength
        estimate
        set gap [expr {[mean_arrival $pins] - $target}]
        if {![llength $best] || abs($gap) < abs([lindex $best 0])} {
            set best [list $gap ${family}_$strength]
        }
    }
    replace_cell [get_cells $branch] [lindex $best 1]
    estimate
    puts [format "clock: branch %s %+.3f ns to %+.3f ns as %s" $branch $before [lindex $best 0] [lindex $best 1]]
    incr sized
}

foreach round {1 2} {
    dict for {leaf pins} $leaves {
        set before [expr {[mean_arrival $pins] - $target}]
        if {abs($before) <= 0.008 || ![regexp {^(sg13g2_(?:buf|inv))_\d+$} [get_property [get_cells $leaf] ref_name] -> family]} continue
        set best {}
        foreach strength {16 8 4} {
            replace_cell [get_cells $leaf] ${family}_$strength
            estimate
            set gap [expr {[mean_arrival $pins] - $target}]
            if {![llength $best] || abs($gap) < abs([lindex $best 0])} {
                set best [list $gap ${family}_$strength]
            }
        }
        replace_cell [get_cells $leaf] [lindex $best 1]
        estimate
        incr sized
    }
}
set arrivals [lsort -real [lmap pin $boundary_pins { slow_arrival $pin }]]
puts [format "clock: %d boundary registers on %d leaves, %d leaf sizings, arrivals %.3f to %.3f ns, mean %.3f ns at slow" \
    [llength $boundary_pins] [dict size $leaves] $sized [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $boundary_pins]]

# The top balances its registers against the midpoint of the partition's earliest and latest register,
# which its timing view gives, and the interface skew against the boundary registers. After routing
# their offset from that midpoint is written for the top's trim.
if {[info exists ::routed]} {
    set every [lmap pin [get_pins -hierarchical */* -filter "is_register_clock == true"] {
        expr {[get_property [get_cells -of_objects $pin] is_macro] ? [continue] : [slow_arrival $pin]}
    }]
    set midpoint [expr {([tcl::mathfunc::min {*}$every] + [tcl::mathfunc::max {*}$every]) / 2}]
    set channel [open $build_dir/reports/boundary_offset.txt w]
    puts $channel [format "boundary registers %+.4f ns from the midpoint of every register at slow" [expr {[mean_arrival $boundary_pins] - $midpoint}]]
    close $channel
}

