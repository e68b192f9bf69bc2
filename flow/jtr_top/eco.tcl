# PARTITION CLOCKS
# After routing, a partition's registers stray up to 0.06 ns from where the estimates put them when
# the tree was balanced. Each partition's clock pin gets the delay buffer, or none, that brings its
# registers closest to the top's mean, on extracted parasitics.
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
