set block_name $::env(FLOW_BLOCK)
set build_dir build/$block_name
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set partition_views build/jtr_path/views
file mkdir $build_dir/reports

# Runs repeat exactly only with a fixed thread count.
set_thread_count 4

source flow/$block_name/setup.tcl

# Options that only one layout tool takes come from its hook file.
set repair_design_args {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# CORNERS
# The SRAM's fast view is characterized at -55 C, the nearest to the cells' -40 C.
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

proc read_libraries {corner} {
    global platform sram_dir sram_cell cell_corner sram_corner block_name partition_views
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_cell.lef
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    read_liberty $sram_dir/lib/${sram_cell}_$sram_corner($corner).lib
    if {$block_name eq "jtr_top"} {
        read_lef $partition_views/jtr_path.lef
        read_liberty $partition_views/jtr_path_$corner.lib
    }
}

# A constraint that matches nothing only warns in the timer, so the warnings are caught and stop the run.
proc read_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts $messages
    set misses [regexp -all -inline -line {^.*(?:not found|STA-03[0-9][0-9]|Warning).*$} $messages]
    if {[llength $misses]} {
        error "constraints: [llength $misses] lines of $sdc match nothing or warn"
    }
}

proc open_stage {previous} {
    global build_dir platform block_name
    read_libraries slow
    read_db $build_dir/$previous.odb
    read_constraints constraints/${block_name}_func.sdc
    source $platform/setRC.tcl
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc timing_summary {name} {
    global build_dir
    set worst [worst_slack -max]
    set total [total_negative_slack -max]
    set hold [worst_slack -min]
    set line [format "%s: setup worst slack %.3f ns, WNS %.3f ns, TNS %.2f ns, hold worst slack %.3f ns" \
        $name $worst [expr {min($worst, 0)}] $total $hold]
    puts $line
    with_output_to_variable paths { report_checks -path_delay max -group_path_count 20 -format end }
    with_output_to_variable worst_path { report_checks -path_delay max -fields {slew cap fanout} -digits 3 }
    with_output_to_variable hold_path { report_checks -path_delay min -digits 3 }
    set channel [open $build_dir/reports/$name.timing.rpt w]
    puts $channel $line
    puts $channel $paths
    puts $channel $worst_path
    puts $channel $hold_path
    close $channel
}

# Every endpoint and port must be timed, and every register clocked.
proc check_constraints {} {
    with_output_to_variable gaps { check_setup -verbose }
    if {[string trim $gaps] ne ""} {
        puts $gaps
        error "constraints leave gaps"
    }
    puts "constraints: every endpoint timed"
}

# Standard cells and macros over the core, as the floorplan is sized.
proc report_utilization {name} {
    global build_dir
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set line [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
        $name $cell_area $macro_area $core_area $utilization]
    puts $line
    set channel [open $build_dir/reports/$name.utilization.txt w]
    puts $channel $line
    close $channel
}
