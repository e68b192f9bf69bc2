source flow/lib/common.tcl
set ::clock_tree_built 1
open_corners 9_route
source [flow_script route.tcl]
set_thread_count 8

# PARASITICS
extract_corners $repair_corners $build_dir/reports/10_eco_start
read_corner_parasitics $repair_corners $build_dir/reports/10_eco_start
timing_summary 10_eco_start $repair_corners

# EDITS
# Cells that stand are locked while the edits are legalized, so that only new and resized cells move.
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set standing {}
set locked {}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
source [flow_script eco.tcl]
set locked [lmap name $locked { expr {[set inst [$block findInst $name]] eq "NULL" ? [continue] : $inst} }]
foreach inst $locked {
    if {[[$inst getMaster] getName] ne [lindex [dict get $standing [$inst getName]] 0]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell, and of every net whose pins changed,
# are routed afresh.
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
puts "eco: [llength [$block getInsts]] cells against [dict size $standing] before, [dict size $touched] nets routed afresh"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/10_eco.drc.rpt -verbose 1 {*}$detailed_route_args

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/reports/10_eco.antennas.rpt]
set channel [open $build_dir/reports/10_eco.drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $channel]]]
close $channel
puts "10_eco: $markers router violations, $antennas antenna violations"
save_stage 10_eco
if {$markers || $antennas} {
    error "10_eco: $markers router violations and $antennas antenna violations are left; the database is saved for a look"
}

extract_corners $repair_corners $build_dir/reports/10_eco
read_corner_parasitics $repair_corners $build_dir/reports/10_eco
timing_summary 10_eco $repair_corners
report_utilization 10_eco
