# CLOCK TRIM
# The clock stage balanced the trunk and the trees on placement estimates, which miss the routed
# clock by tens of picoseconds; the routed top came 15 to 30 ps earlier against the partitions than
# estimated. On the extracted parasitics, the register and gate taps, the last stage ahead of each
# SRAM tap and the leaves below the register taps are sized, each toward the partitions' registers,
# whose arrival the trim leaves as it is. Trimmed trunk stages move off their
# fixed place only as far as legalizing their new size asks.
source [flow_script balance.tcl]
set meeting_pins [meeting_clock_pins]
set block [ord::get_db_block]
set clock_masters {}
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [string match clkbuf_* [$inst getName]]} {
        dict set clock_masters [$inst getName] [[$inst getMaster] getName]
    }
}

proc trim_cell {name sizes gap_of} {
    set cell [get_cells $name]
    unset_dont_touch $cell
    set best {}
    foreach size $sizes {
        replace_cell $cell $size
        set gap [{*}$gap_of]
        if {![llength $best] || abs($gap) < abs([lindex $best 0])} {
            set best [list $gap $size]
        }
    }
    replace_cell $cell [lindex $best 1]
    set_dont_touch $cell
    return $best
}

proc sram_gap {sram} {
    global partition_level
    expr {[slow_arrival [get_pins $sram/A_CLK]] - $partition_level}
}

# Every register below a cell, spare flops aside, with the leaf that drives each
proc registers_below {name} {
    set found {}
    set nets [list [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                if {![string match spare_* [get_full_name $pin]]} {
                    lappend found $pin
                }
            } else {
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
            }
        }
    }
    return $found
}

proc leaf_gap {pins target} {
    expr {[meeting_mean $pins] - $target}
}

proc one_gap {partition} {
    global meeting_pins
    expr {-[partition_gap $partition [meeting_mean $meeting_pins]]}
}

proc mean_gap {} {
    global partitions
    expr {[tcl::mathop::+ {*}[lmap partition $partitions { one_gap $partition }]] / [llength $partitions]}
}

# The partitions' boundary registers: the mean of their view's earliest and latest, and the offset of
# the boundary registers from it, which the partition's layout writes.
set channel [open build/jtr_path/reports/boundary_offset.txt]
if {![regexp {^boundary registers ([-+][\d.]+) ns} [read $channel] -> boundary_offset]} {
    error "trim: build/jtr_path/reports/boundary_offset.txt not read"
}
close $channel
set partition_level [expr {[meeting_mean $meeting_pins] + [mean_gap] + $boundary_offset}]
puts [format "trim: partitions' boundary registers at %.3f ns (%+.3f ns from their midpoint), %+.3f ns from the top registers that meet them" $partition_level $boundary_offset [expr {[mean_gap] + $boundary_offset}]]

# Register and gate taps
# Top against partitions
# The chain stage and the top's hub move every top register together, so they are sized first, for
# the mean of the top registers that meet the partitions, nearest the partitions' registers but not
# after them: a tap can be slowed below, but none can be made faster than its largest size. The
# partitions' branch leaves the trunk ahead of both and keeps its arrival.
foreach stage [lmap cell [get_cells -quiet {clk_trunk_delay* clk_trunk_top}] { get_full_name $cell }] {
    set before [leaf_gap $meeting_pins $partition_level]
    set cell [get_cells $stage]
    unset_dont_touch $cell
    set best {}
    foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
        replace_cell $cell $size
        set gap [leaf_gap $meeting_pins $partition_level]
        set late [expr {$gap > 0.010}]
        if {![llength $best] || $late < [lindex $best 2] || ($late == [lindex $best 2] && abs($gap) < abs([lindex $best 0]))} {
            set best [list $gap $size $late]
        }
    }
    replace_cell $cell [lindex $best 1]
    set_dont_touch $cell
    puts [format "trim: %s as %s, the top registers that meet the partitions %+.3f ns from them, %+.3f before" $stage [lindex $best 1] [lindex $best 0] $before]
}

# Each tap is judged by every register below it, and a register tap stays at buf_4 or larger, as
# the clock stage sized it. A tap of 518 registers sized to buf_4 for their mean left its far leaves
# 50 to 75 ps late even at inv_16, so a tap is sized for the register farthest from the partitions'
# registers, on either side, and the leaves below then bring the rest toward them.
proc farthest_gap {pins target} {
    tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([slow_arrival $pin] - $target)} }]
}
set register_taps [concat [lsort [lmap cell [get_cells clk_trunk_registers*] { get_full_name $cell }]] [lmap cell [get_cells -quiet clk_trunk_gates] { get_full_name $cell }]]
# A delay stage that the clock stage put ahead of a tap drives that tap alone, and may be as small as buf_1.
foreach tap $register_taps {
    set pins [registers_below $tap]
    if {![llength $pins]} continue
    set before [leaf_gap $pins $partition_level]
    set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
    if {[string match *_delay* $tap]} {
        lappend sizes sg13g2_buf_2 sg13g2_buf_1
    }
    lassign [trim_cell $tap $sizes [list farthest_gap $pins $partition_level]] farthest size
    puts [format "trim: %s as %s, its %d registers %+.3f ns from the partitions' registers, the farthest %.3f, %+.3f before" \
        $tap $size [llength $pins] [leaf_gap $pins $partition_level] $farthest $before]
}

# A register tap whose registers stay more than 60 ps early at its smallest size gets a delay stage
# ahead of it, beside it, sized toward the partitions' registers. A stage adds 60 ps at least.
foreach tap [lsort [lmap cell [get_cells clk_trunk_registers*] { get_full_name $cell }]] {
    if {[string match *_delay* $tap]} continue
    set pins [registers_below $tap]
    set before [leaf_gap $pins $partition_level]
    if {$before > -0.060 || [llength [get_cells -quiet ${tap}_delay*]]} continue
    lassign [[$block findInst $tap] getLocation] x y
    unset_dont_touch [get_cells $tap]
    set delay [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $tap/A] -buffer_name ${tap}_delay -net_name ${tap}_delay \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.78}]]]
    set_dont_touch [get_cells $tap]
    lassign [trim_cell [get_full_name $delay] {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} [list leaf_gap $pins $partition_level]] gap size
    puts [format "trim: %s behind a delay stage as %s, its %d registers %+.3f ns from the partitions' registers, %+.3f before" \
        $tap $size [llength $pins] $gap $before]
}

# SRAM taps
# The tap drives two pins alone and hardly changes with its size, so the last stage ahead of it is sized.
# An SRAM clock that stays more than 25 ps early then has the stages before it sized as well, from the
# last back: the partitions' detector registers meet the SRAMs, and an SRAM clock 105 ps early took
# the interface skew to 116 ps against its limit of 100.
set srams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_cell"] { get_full_name $cell }]]
foreach sram $srams index {0 1 2 3} {
    set before [sram_gap $sram]
    foreach position {4 3 2 1 0} {
        set stage clk_trunk_sram${index}_delay$position
        if {$position < 4 && $gap > -0.025} break
        lassign [trim_cell $stage {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} [list sram_gap $sram]] gap size
        puts [format "trim: %s as %s, SRAM clock %+.3f ns from the partitions' registers, %+.3f before" $stage $size $gap $before]
    }
}

# Leaves of the register taps
# Every leaf below a register tap whose registers stand more than 8 ps off the partitions' registers
# is sized toward them, an inverter as an inverter, since the tree builder drives most leaves with
# inverters. Leaves whose registers meet no partition are sized as well, so that a tap's registers
# stay together.
set target $partition_level
set leaves {}
foreach tap $register_taps {
    foreach pin [registers_below $tap] {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[string match clkbuf_* [get_full_name $driver]]} {
            dict lappend leaves [get_full_name $driver] $pin
        }
    }
}
set leaves_sized 0
dict for {leaf pins} $leaves {
    set before [leaf_gap $pins $target]
    if {abs($before) <= 0.008} continue
    regexp {^(sg13g2_(?:buf|inv))_\d+$} [get_property [get_cells $leaf] ref_name] -> family
    lassign [trim_cell $leaf [lmap strength {16 8 4 2} { string cat $family _ $strength }] [list leaf_gap $pins $target]] gap size
    puts [format "trim: %s as %s, its %d registers %+.3f ns from the partitions' registers, %+.3f before" \
        $leaf $size [llength $pins] $gap $before]
    incr leaves_sized
}
puts "trim: $leaves_sized of [dict size $leaves] leaves sized"

# The partitions keep the taps of the clock stage. Their registers are judged through the view's
# clock tree path, which follows the slew at the clock pin, and a tap sized on a routed net changed
# that slew by more than the view tracks: a trial moved the partitions 75 ps where the view said 43.
puts [format "trim: partitions' registers %+.3f ns from those they meet" [mean_gap]]

dict for {name master} $clock_masters {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
        puts "trim: $name from $master to [[$inst getMaster] getName]"
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# REPAIR ON THE ROUTED LAYOUT
# Slew and load first, then setup and hold, on extracted parasitics.
repair_design
repair_timing -setup -setup_margin 0.02

# WEAK REPEATERS
# With setup slack in hand, repair leaves inverters of strength 1 driving 0.14 pF of bus wire, which
# took an exchange route to 2.32 ns against the 2.262 ns that the partitions' budgets leave the top at
# 7.518 ns. Every repeater of the top's signal nets that drives an edge slower than 0.4 ns at strength 1
# or 2 is made strength 4; hold is repaired after.
set strengthened 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_inv_*" *] {
    set name [get_full_name $cell]
    if {[string match clk* $name] || [string match hold* $name]} continue
    if {![regexp {^(sg13g2_(?:buf|inv))_([12])$} [get_property $cell ref_name] -> family strength]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[sta::is_clock $output]} continue
    if {max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) <= 0.4} continue
    replace_cell $cell ${family}_4
    incr strengthened
}
puts "eco: $strengthened repeaters made strength 4"
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
