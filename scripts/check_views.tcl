set timing $::env(VIEWS_TIMING)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set mode func

# DESIGN
# Flat, as flat timing reads it, or the top with the partition's timing views, parasitics first as sign-off
# reads them.
if {$timing eq "flat"} {
    source scripts/flat_design.tcl
} elseif {$timing eq "views"} {
    set liberty $::env(VIEWS_LIBERTY)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
    set partitions {u_path0 u_path1 u_path2 u_path3}
    set cell_corner(slow) slow_1p08V_125C
    set cell_corner(fast) fast_1p32V_m40C
    set sram_corner(slow) slow_1p08V_125C
    set sram_corner(fast) fast_1p32V_m55C
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_cell.lef
    read_lef build/jtr_path/views/jtr_path.lef
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    read_liberty $sram_dir/lib/${sram_cell}_$sram_corner($corner).lib
    read_liberty $liberty
    set top_build build/jtr_top
    if {[info exists ::env(VIEWS_TOP_BUILD)]} {
        set top_build $::env(VIEWS_TOP_BUILD)
    }
    read_db $top_build/final.odb
    read_spef $top_build/final_$corner.spef
    set ::clock_tree_built 1
    read_sdc constraints/jtr_top_$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    error "views: VIEWS_TIMING is $timing, not flat or views"
}

# SLACK THROUGH EACH PARTITION PIN
# A pin's slack is that of the worst path through it, so both sessions compare the same paths.
source scripts/partition_buses.tcl
proc slack_text {value} {
    expr {$value eq "INF" || abs($value) > 1e6 ? "untimed" : [format %.6f $value]}
}

set channel [open $out w]
puts $channel "VIEWS $timing $corner $mode"
foreach partition $partitions {
    dict for {bus pins} [bus_pins $partition] {
        foreach pin $pins {
            puts $channel [format "pin %s %s setup %s hold %s" [get_full_name $pin] $bus \
                [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
        }
    }
}

# Each placement's clock pin and each input port's arrival, which set the common offsets of a session.
foreach partition $partitions {
    puts $channel [format "clock %s %.6f" $partition [get_property [get_pins $partition/clk] arrival_max_rise]]
}
foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    set arrival [get_property [get_ports $port] arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne "-INF"} {
        puts $channel [format "port %s %.6f" $port $arrival]
    }
}
puts $channel "END"
close $channel
