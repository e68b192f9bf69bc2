source flow/jtr_top/balance.tcl

proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $input
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# TOP CLOCK LEAVES
# The tree was balanced on placement estimates, which miss the delay of each stage by 10 ps or so
# either way, and the misses add up along the deep branches. After routing, the top's registers
# that meet the partitions lay over 0.2 ns at the slow corner: the register file's read-back and
# the detector-error registers late, the delay-line SRAMs and the eastern scan neighbours early.
# The buffers that feed several of their leaves are sized, and then the leaves themselves are
# sized or get a delay buffer, to bring these registers onto the top's mean.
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
    dict keys $found
}

proc driver_of {pin} {
    get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc leaf_gap {leaf} {
    global leaves top_mean
    set total 0.0
    foreach name [dict get $leaves $leaf] {
        set total [expr {$total + [slow_arrival [get_pins $name]]}]
    }
    expr {$total / [llength [dict get $leaves $leaf]] - $top_mean}
}

# Root mean square of the gaps, so that a change that moves other leaves on the net counts them too.
proc group_gap {group} {
    set total 0.0
    foreach leaf $group {
        set total [expr {$total + [leaf_gap $leaf] ** 2}]
    }
    expr {sqrt($total / [llength $group])}
}

proc load_slew {cell} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

# The slew at a sized buffer's loads stays within the tree's 0.2 ns, or what it was where the tree left more.
proc size_for_group {cell group} {
    global clock_sizes
    set limit [expr {max(0.2, [load_slew $cell])}]
    set best [list [group_gap $group] [get_property $cell ref_name]]
    foreach size $clock_sizes {
        replace_cell $cell $size
        if {[load_slew $cell] > $limit} continue
        set gap [group_gap $group]
        if {$gap < [lindex $best 0]} {
            set best [list $gap $size]
        }
    }
    replace_cell $cell [lindex $best 1]
    lindex $best 0
}

set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tolerance 0.025                  ;# leaves this near the mean stay as routed
set top_mean [top_mean_arrival]
set leaves {}
foreach name [meeting_clock_pins] {
    set driver [driver_of [get_pins $name]]
    if {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
        dict lappend leaves [get_full_name $driver] $name
    }
}
set parents {}
set routed_sizes {}
foreach leaf [dict keys $leaves] {
    dict set routed_sizes $leaf [get_property [get_cells $leaf] ref_name]
    set driver [driver_of [get_pins $leaf/A]]
    if {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
        dict lappend parents [get_full_name $driver] $leaf
        dict set routed_sizes [get_full_name $driver] [get_property $driver ref_name]
    }
}
set neighbours {}
dict for {parent group} $parents {
    foreach leaf $group {
        dict set neighbours $leaf $group
    }
}
set gaps [lmap leaf [dict keys $leaves] { leaf_gap $leaf }]
puts [format "clock leaves: %d leaves meet the partitions, registers %+.3f to %+.3f ns from the top's mean" \
    [dict size $leaves] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]

# FEEDING BUFFERS
dict for {parent group} $parents {
    set mean [expr {[tcl::mathop::+ {*}[lmap leaf $group { leaf_gap $leaf }]] / [llength $group]}]
    if {abs($mean) <= $clock_tolerance} continue
    set cell [get_cells $parent]
    set start [get_property $cell ref_name]
    size_for_group $cell $group
    set end [expr {[tcl::mathop::+ {*}[lmap leaf $group { leaf_gap $leaf }]] / [llength $group]}]
    puts [format "clock leaves: %s %s to %s, %d leaves %+.3f to %+.3f ns from the top's mean on average" \
        $parent $start [get_property $cell ref_name] [llength $group] $mean $end]
}

# LEAF BUFFERS
# A leaf still early after sizing gets a delay buffer ahead where that gains more than the tolerance.
# Sizing a leaf moves the others on its feeding net, so a second round follows.
foreach round {1 2} {
    dict for {leaf pins} $leaves {
        set gap [leaf_gap $leaf]
        if {abs($gap) <= $clock_tolerance} continue
        set cell [get_cells $leaf]
        set ahead [driver_of [get_pins $leaf/A]]
        set group [expr {[dict exists $neighbours $leaf] ? [dict get $neighbours $leaf] : [list $leaf]}]
        set start [get_property $cell ref_name]
        size_for_group $cell $group
        set end [leaf_gap $leaf]
        if {[string match ${leaf}_delay* [get_full_name $ahead]]} {
            size_for_group $ahead $group
            size_for_group $cell $group
        } elseif {$end < -$clock_tolerance} {
            set best [list [group_gap $group] none [get_property $cell ref_name]]
            set buffer [insert_buffer -load_pins [get_pins $leaf/A] -buffer_cell sg13g2_buf_1 \
                -buffer_name ${leaf}_delay -net_name ${leaf}_delay]
            foreach size $clock_sizes {
                replace_cell $buffer $size
                set trial [size_for_group $cell $group]
                if {$trial < [lindex $best 0] && abs([leaf_gap $leaf]) < abs($end) - $clock_tolerance} {
                    set best [list $trial $size [get_property $cell ref_name]]
                }
            }
            lassign $best -> delay size
            if {$delay eq "none"} {
                bypass_buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
            } else {
                replace_cell $buffer $delay
            }
            replace_cell $cell $size
        }
        set ahead [driver_of [get_pins $leaf/A]]
        set delay [expr {[string match ${leaf}_delay* [get_full_name $ahead]] ? [get_property $ahead ref_name] : "no"}]
        puts [format "clock leaves: round %d, %s %s to %s with %s delay buffer, registers %+.3f to %+.3f ns from the top's mean" \
            $round $leaf $start [get_property $cell ref_name] $delay $gap [leaf_gap $leaf]]
    }
}

# Edits kept through repair
dict for {name size} $routed_sizes {
    set cell [get_cells $name]
    if {[get_property $cell ref_name] ne $size} {
        set_dont_touch $cell
    }
    set ahead [driver_of [get_pins $name/A]]
    if {[string match ${name}_delay* [get_full_name $ahead]]} {
        set_dont_touch $ahead
    }
}
set gaps [lmap leaf [dict keys $leaves] { leaf_gap $leaf }]
puts [format "clock leaves: registers now %+.3f to %+.3f ns from the top's mean" \
    [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]

# PARTITION CLOCKS
# After routing, a partition's registers stray up to 0.06 ns from where the estimates put them when
# the tree was balanced. Each partition's clock pin gets the delay buffer, or none, that brings its
# registers closest to the top's mean, on extracted parasitics.
set block [ord::get_db_block]
set top_mean [top_mean_arrival]
foreach partition $partitions {
    set clock_pin [[$block findInst $partition] findITerm clk]
    set driver [lindex [lmap iterm [[$clock_pin getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {[string match ${partition}_clock_* [$driver getName]]} {
        bypass_buffer $driver
    }
    set best [list [expr {abs([partition_gap $partition $top_mean])}] none]
    set buffer [insert_buffer -load_pins [get_pins $partition/clk] -buffer_cell sg13g2_buf_16 \
        -buffer_name ${partition}_clock_trim -net_name ${partition}_clock_trim]
    foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
        replace_cell $buffer $cell
        set gap [expr {abs([partition_gap $partition $top_mean])}]
        if {$gap < [lindex $best 0]} {
            set best [list $gap $cell]
        }
    }
    if {[lindex $best 1] eq "none"} {
        bypass_buffer [$block findInst [get_full_name $buffer]]
    } else {
        replace_cell $buffer [lindex $best 1]
        set_dont_touch $buffer
    }
    puts [format "clock trim: %s with %s delay buffer, registers %+.3f ns from the top's mean" \
        $partition [lindex $best 1] [expr {-[partition_gap $partition $top_mean]}]]
}

# ECO EDITS
# Slew and load first, then setup and hold, all on the extracted parasitics of the routed layout.
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
