source flow/lib/common.tcl
set build_dir $::env(ECO_BUILD)
set ::clock_tree_built 1
read_libraries {*}$repair_corners
read_db $build_dir/functional.odb
read_constraints constraints/${block_name}_func.sdc
source [flow_script route.tcl]
set block [ord::get_db_block]

# PARASITICS
extract_corners $repair_corners $build_dir/reports/repair_start
read_corner_parasitics $repair_corners $build_dir/reports/repair_start
timing_summary repair_start $repair_corners
report_utilization repair_start

# REPAIR
# The patched cones come from synthesis unsized for their wires. Slew, load and timing are
# repaired on the new cells alone: every released cell is held, so that none is resized or moved.
set channel [open $build_dir/reports/functional.cells.txt]
set added {}
foreach line [split [read $channel] \n] {
    if {[regexp {^added (\S+) } $line -> name]} {
        dict set added $name 1
    }
}
close $channel
set held 0
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set_dont_touch [get_cells -quiet [$inst getName]]
    incr held
}
puts "repair: $held released cells held"
set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

remove_fillers
global_route -start_incremental
repair_design {*}$repair_design_args
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
repair_timing -hold -hold_margin 0.0 -hold_missed_only
timing_summary repair_estimate $repair_corners

# LEGALIZATION
# Repair moves cells along late paths, held ones too: those of the released layout go back to where
# they stood and are locked, so that only the new cells move.
set locked {}
set returned 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name] || [dict exists $added $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $standing $name] master location
    if {[[$inst getMaster] getName] ne $master} {
        error "repair: released cell $name was resized to [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $location} {
        $inst setLocation {*}$location
        incr returned
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "repair: $returned released cells moved by repair and put back"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "repair: [dict size $touched] nets routed afresh"
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $build_dir/reports/repair.drc.rpt -verbose 1

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/reports/repair.antennas.rpt]
set channel [open $build_dir/reports/repair.drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $channel]]]
close $channel
puts "repair: $markers router violations, $antennas antenna violations"
set channel [open $build_dir/reports/repair.cells.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $standing [$inst getName]] && ![string match sg13g2_fill_* $master]} {
        puts $channel "added [$inst getName] $master"
    }
}
close $channel
save_stage repair
if {$markers || $antennas} {
    error "repair: $markers router violations and $antennas antenna violations are left; the database is saved for a look"
}

extract_corners $repair_corners $build_dir/reports/repair
read_corner_parasitics $repair_corners $build_dir/reports/repair
timing_summary repair $repair_corners
report_utilization repair
