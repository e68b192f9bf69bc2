# PARTITION CLOCK BALANCE
# A partition's registers, at the mean of its view's earliest and latest, against the mean of the
# top's registers at the slow corner.
proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {![regexp {\(\w+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clock balance: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# The text between two markers, the search starting at the given place.
proc text_between {text first last from} {
    set start [string first $first $text $from]
    if {$start < 0} {
        error "clock balance: the partition's view has no $first"
    }
    incr start [string length $first]
    list [string range $text $start [expr {[string first $last $text $start] - 1}]] $start
}

# Interpolates the view's clock tree path of one kind on clk at the given slew.
proc view_tree_path {text kind slew} {
    lassign [text_between $text {pin("clk")} "\n" 0] -> at
    lassign [text_between $text "timing_type : ${kind}_clock_tree_path;" "\n" $at] -> at
    lassign [text_between $text "cell_rise(" ")" $at] template at
    lassign [text_between $text {values("} {")} $at] values
    lassign [text_between $text "lu_table_template($template)" "\n" 0] -> at
    lassign [text_between $text {index_1("} {")} $at] slews
    set slews [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $values [expr {$index - 1}]] + $share * ([lindex $values $index] - [lindex $values [expr {$index - 1}]])}
}

proc top_mean_arrival {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */* -filter "is_register_clock == true"] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        if {[string match spare_* [get_full_name $pin]]} continue   ;# spare flops, clock tied
        lappend arrivals [slow_arrival $pin]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# How much later the partition's registers should be clocked; below zero they are late.
proc partition_gap {partition top_mean} {
    global partition_view
    set pin [get_pins $partition/clk]
    set slew [get_property $pin slew_max_rise]
    set inside [expr {([view_tree_path $partition_view min $slew] + [view_tree_path $partition_view max $slew]) / 2}]
    expr {$top_mean - [slow_arrival $pin] - $inside}
}

set channel [open $partition_views/jtr_path_slow.lib]
set partition_view [read $channel]
close $channel
set partitions [lsort [lmap cell [get_cells -filter "ref_name == jtr_path" *] { get_full_name $cell }]]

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
