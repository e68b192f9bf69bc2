set block_name $::env(FLOW_BLOCK)

set build_dir build/$block_name

proc flow_script {name} {
    global block_name
    return flow/$block_name/$name
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set partition_views build/jtr_path/views
file mkdir $build_dir/reports

# Runs repeat exactly only with a fixed thread count.
set_thread_count 4

source [flow_script setup.tcl]

# Options that only one layout tool takes come from its hook file. Global routing that overflows
# stops with an error; a router that goes on regardless has its sign of overflow named there.
set repair_design_args {}
proc global_route_overflowed {messages} {
    return 0
}

# Nets that detailed routing should take before all others. Where the layout tool has an option for
# that, its hook file adds it to the arguments of detailed_route.
set detailed_route_args {}
proc route_first {nets} {
}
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

# Extraction gives nominal wires; the slow corner takes 12% more capacitance and the fast one 12% less.
set wire_capacitance(slow) 1.12
set wire_capacitance(typ) 1.0
set wire_capacitance(fast) 0.88

# With more than one corner, each library is read for its own corner.
proc read_libraries {args} {
    global platform sram_dir sram_cell cell_corner sram_corner block_name partition_views
    set scene {}
    if {[llength $args] > 1} {
        define_corners {*}$args
    }
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_cell.lef
    if {$block_name eq "jtr_top"} {
        read_lef $partition_views/jtr_path.lef
    }
    foreach corner $args {
        if {[llength $args] > 1} {
            set scene [list -corner $corner]
        }
        read_liberty {*}$scene $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
        read_liberty {*}$scene $sram_dir/lib/${sram_cell}_$sram_corner($corner).lib
        if {$block_name eq "jtr_top"} {
            read_liberty {*}$scene $partition_views/jtr_path_$corner.lib
        }
    }
}

# Cut resistances in ohms, from the technology LEF.
proc cut_resistances {} {
    global platform
    set channel [open $platform/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    set found {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^LAYER (\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE ([\d.eE+-]+)} $line -> ohms]} {
            dict set found $layer $ohms
        }
    }
    close $channel
    return $found
}

# The platform's wire values for estimates, with each corner's capacitance. Its vias have a tenth
# of the resistance that extraction gives them, so the estimates take the LEF's.
proc set_corner_wires {corners} {
    global platform wire_capacitance
    set channel [open $platform/setRC.tcl]
    set lines [split [read $channel] \n]
    close $channel
    foreach corner $corners {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command options]} continue
            set at [lsearch -exact $options -capacitance]
            if {$at >= 0} {
                lset options [expr {$at + 1}] [expr {[lindex $options [expr {$at + 1}]] * $wire_capacitance($corner)}]
            }
            $command {*}$options -corner $corner
        }
        dict for {layer ohms} [cut_resistances] {
            if {$layer ni {Cont GatPoly}} {
                set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $corner
            }
        }
    }
}

# Repairs see the slow corner with the most wire capacitance and the fast one with the least at once.
set repair_corners {slow fast}

proc open_corners {previous} {
    global build_dir block_name repair_corners
    read_libraries {*}$repair_corners
    read_db $build_dir/$previous.odb
    read_constraints constraints/${block_name}_func.sdc
    set_corner_wires $repair_corners
}

# Extraction takes each via's resistance from the technology LEF. Each corner reads the nominal
# parasitics with its capacitance scaled.
proc extract_corners {corners stem} {
    global platform wire_capacitance
    dict for {layer ohms} [cut_resistances] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef ${stem}_nominal.spef
    set channel [open ${stem}_nominal.spef]
    set text [read $channel]
    close $channel
    file delete ${stem}_nominal.spef
    if {![regexp {\*C_UNIT 1 PF} $text]} {
        error "extraction: ${stem}_nominal.spef has no capacitance unit of 1 PF to scale"
    }
    foreach corner $corners {
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $wire_capacitance($corner) PF"]
        close $channel
    }
}

proc read_corner_parasitics {corners stem} {
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner ${stem}_$corner.spef
        } else {
            read_spef ${stem}_$corner.spef
        }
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

# FLOW_START names the database to open in place of the previous stage's: that of a stage which a
# level puts between two shared ones, as the top's trunk stage.
proc open_stage {previous} {
    global build_dir platform block_name
    if {[info exists ::env(FLOW_START)]} {
        set previous $::env(FLOW_START)
    }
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

proc timing_summary {name {corners {}}} {
    global build_dir
    set lines {}
    set scenes {}
    foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
        set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
        set worst [worst_slack -max {*}$scene]
        set hold [worst_slack -min {*}$scene]
        lappend lines [format "%s%s: setup worst slack %.3f ns, WNS %.3f ns, TNS %.2f ns, hold worst slack %.3f ns, hold TNS %.2f ns" \
            $name [expr {$corner eq "" ? "" : " $corner"}] $worst [expr {min($worst, 0)}] [total_negative_slack -max {*}$scene] \
            $hold [total_negative_slack -min {*}$scene]]
        lappend scenes $scene
    }
    puts [join $lines \n]
    set channel [open $build_dir/reports/$name.timing.rpt w]
    puts $channel [join $lines \n]
    foreach scene $scenes {
        with_output_to_variable paths { report_checks -path_delay max {*}$scene -group_path_count 20 -format end }
        with_output_to_variable worst_path { report_checks -path_delay max {*}$scene -fields {slew cap fanout} -digits 3 }
        with_output_to_variable hold_path { report_checks -path_delay min {*}$scene -digits 3 }
        puts $channel $paths
        puts $channel $worst_path
        puts $channel $hold_path
    }
    close $channel
}

# Every endpoint and port must be timed, and every register clocked. An input port that drives
# nothing is left out: once its budget has a reference pin the layout tool counts it as an endpoint.
# So is the clock pin of a spare flop, which its cluster's tie cell holds.
proc check_constraints {} {
    with_output_to_variable gaps { check_setup -verbose }
    set named {}
    set idle {}
    set spares {}
    foreach line [split $gaps \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            lappend idle $name
        } elseif {[tied_spare_clock $name]} {
            lappend spares $name
        } else {
            lappend named $name
        }
    }
    if {[llength $named] || ([string trim $gaps] ne "" && ![llength $idle] && ![llength $spares])} {
        puts $gaps
        error "constraints leave gaps"
    }
    puts "constraints: every endpoint timed[expr {[llength $idle] ? ", [llength $idle] input ports drive nothing" : ""}][expr {[llength $spares] ? ", [llength $spares] spare flops with their clock tied" : ""}]"
}

proc tied_spare_clock {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![get_property $pin is_register_clock] || ![string match spare_* $name]} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    expr {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]}
}

# Standard cells and macros over the core, as the floorplan is sized; fill cells are left out.
proc report_utilization {name} {
    global build_dir
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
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
