set level $::env(RECORD_LEVEL)
set mode $::env(RECORD_MODE)
set corner $::env(RECORD_CORNER)
set out $::env(RECORD_OUT)
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist

# DESIGN
# Each level with its own SDC, the top with the partition's timing views, or flat as flat timing reads it.
if {$level eq "flat"} {
    source scripts/flat_design.tcl
} elseif {$level in {jtr_path jtr_top}} {
    set ::env(FLOW_BLOCK) $level
    source flow/lib/common.tcl
    if {$level eq "jtr_top" && [info exists ::env(RECORD_TOP_BUILD)]} {
        set build_dir $::env(RECORD_TOP_BUILD)
    }
    read_libraries $corner
    read_db $build_dir/final.odb
    read_spef $build_dir/final_$corner.spef
    set ::clock_tree_built 1
    read_constraints constraints/${level}_$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    error "record: RECORD_LEVEL is $level, not jtr_path, jtr_top or flat"
}

# A faster clock is timed by defining clk anew after the SDC. Its generated clocks follow, and the
# port budgets stay at their absolute values.
set period [get_property [get_clocks clk] period]
if {[info exists ::env(RECORD_PERIOD)] && $::env(RECORD_PERIOD) ne ""} {
    set period $::env(RECORD_PERIOD)
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [all_clocks]
}

# PATHS
proc pin_text {pin} {
    if {[get_property $pin is_port]} {
        return [list [get_full_name $pin] port [get_property $pin direction]]
    }
    set cell [get_cells -of_objects $pin]
    list [get_full_name $pin] [get_property $cell ref_name] [get_property $pin direction]
}

# One path: its figures on one line, then each pin of the data path with its arrival. The launch clock
# arrives at the clock pin of the startpoint's cell, late for setup and early for hold. An SRAM has a
# clock for each port, and the one whose name starts like the output's launches it.
proc launch_clock_pin {start} {
    if {[get_property $start is_port]} {
        return {}
    }
    if {[get_property $start is_register_clock]} {
        return $start
    }
    set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == true"]
    if {[llength $clock_pins] > 1} {
        set prefix [lindex [split [get_property $start name] _] 0]
        set clock_pins [lsearch -all -inline -glob [lmap pin $clock_pins {get_full_name $pin}] */${prefix}_*]
    }
    if {[llength $clock_pins] != 1} {
        error "record: no single launching clock pin for [get_full_name $start]"
    }
    get_pins [lindex $clock_pins 0]
}

proc write_path {channel check rank path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set edge [expr {$check eq "setup" ? "max" : "min"}]
    set clock_pin [launch_clock_pin $start]
    set launch none
    if {[llength $clock_pin]} {
        set launch [format %.4f [get_property $clock_pin arrival_${edge}_rise]]
    }
    puts $channel [format "path %s %d slack %.4f group %s start %s end %s launch %s capture %.4f crpr %.4f margin %.4f" \
        $check $rank [get_property $path_end slack] [$path_end path_group_name] \
        [join [pin_text $start] " "] [join [pin_text $end] " "] $launch \
        [expr {[$path_end target_clk_delay] * 1e9}] [expr {[$path_end crpr] * 1e9}] [expr {[$path_end margin] * 1e9}]]
    foreach point [get_property $path_end points] {
        puts $channel [format "point %s %.4f" [join [pin_text [get_property $point pin]] " "] [get_property $point arrival]]
    }
}

# The worst paths of every group, in order of slack and then endpoint, so that the record repeats.
proc worst_paths {delay count args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args]
    set ranked [lmap path_end $ends {
        list [format %.4f [get_property $path_end slack]] [get_full_name [get_property $path_end endpoint]] $path_end
    }]
    lmap entry [lsort -real -index 0 [lsort -index 1 $ranked]] { lindex $entry 2 }
}

set channel [open $out w]
puts $channel "RECORD $level $mode $corner period [format %.3f $period]"
puts $channel [format "worst setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]

# At the SDC's clock the worst endpoints, and at a faster clock every failing endpoint, one path each.
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$check eq "setup" ? "max" : "min"}]
if {[info exists ::env(RECORD_PERIOD)] && $::env(RECORD_PERIOD) ne ""} {
    set paths [worst_paths $delay 100000 -slack_max 0]
    puts $channel "failing [llength $paths]"
} else {
    set count [expr {$mode eq "func" ? 5 : 1}]
    set paths [lrange [worst_paths $delay $count] 0 [expr {$count - 1}]]
}
set rank 0
foreach path_end $paths {
    write_path $channel $check [incr rank] $path_end
}

# HOLD INTO THE SRAMS
# The worst hold path into each SRAM pin gives the slack and the library's hold time at that pin, which
# follows the clock pin's slew.
if {$mode eq "func"} {
    foreach sram [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_cell"] {get_full_name $cell}]] {
        set ends [find_timing_paths -to [get_pins $sram/*] -path_delay min -group_path_count 10000 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts $channel "sram $sram untimed"
            continue
        }
        set worst {}
        set highest {}
        foreach path_end $ends {
            set slack [get_property $path_end slack]
            set requirement [expr {[$path_end margin] * 1e9}]
            set pin [get_full_name [get_property $path_end endpoint]]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack $pin $requirement]
            }
            if {![llength $highest] || $requirement > [lindex $highest 0]} {
                set highest [list $requirement $pin $slack]
            }
        }
        set slews {}
        foreach clock_pin [get_pins $sram/* -filter "is_register_clock == true"] {
            lappend slews [get_property $clock_pin slew_max_rise]
        }
        puts $channel [format "sram %s pins %d worst %.4f at %s requirement %.4f highest %.4f at %s slack %.4f clock_slew %.4f" \
            $sram [llength $ends] {*}$worst {*}$highest [tcl::mathfunc::max {*}$slews]]
    }
}
puts $channel "END"
close $channel
