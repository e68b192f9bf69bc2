set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set partitions {u_path0 u_path1 u_path2 u_path3}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C

# DESIGN
# The partition comes in as its routed netlist, not its timing view, so that its paths are timed through.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_corner($corner).lib
read_verilog build/jtr_path/views/jtr_path.v
read_verilog build/jtr_top/final.v
link_design -hier jtr_top

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/jtr_top_$mode.sdc
set_propagated_clock [all_clocks]
read_spef build/jtr_top/final_$corner.spef
foreach partition $partitions {
    read_spef -path $partition build/jtr_path/views/jtr_path_$corner.spef
}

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
