# ECO BEGIN
# Cells that stand are locked while the edits are legalized, so that only new and resized cells move.
proc eco_begin {} {
    global eco_standing eco_locked eco_connections
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental
    set eco_standing {}
    set eco_locked {}
    set eco_connections {}
    foreach net [$block getNets] {
        dict set eco_connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    foreach inst [$block getInsts] {
        dict set eco_standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend eco_locked [$inst getName]
        }
    }
}

# ECO FINISH
# The wires of every net on a new, resized or moved cell, and of every net whose pins changed, are
# routed afresh, and the fill goes back in.
proc eco_finish {stage} {
    global eco_standing eco_locked eco_connections build_dir detailed_route_args
    set block [ord::get_db_block]
    set locked [lmap name $eco_locked { expr {[set inst [$block findInst $name]] eq "NULL" ? [continue] : $inst} }]
    foreach inst $locked {
        if {[[$inst getMaster] getName] ne [lindex [dict get $eco_standing [$inst getName]] 0]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} continue
        if {![dict exists $eco_connections $name] || [dict get $eco_connections $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
            dict set touched $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_standing $name] && [dict get $eco_standing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
    puts "eco: [llength [$block getInsts]] cells against [dict size $eco_standing] before, [dict size $touched] nets routed afresh"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/$stage.drc.rpt -verbose 1 {*}$detailed_route_args

    # FILL
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set antennas [check_antennas -report_file $build_dir/reports/$stage.antennas.rpt]
    set channel [open $build_dir/reports/$stage.drc.rpt]
    set markers [llength [regexp -all -inline -line {^violation type} [read $channel]]]
    close $channel
    puts "$stage: $markers router violations, $antennas antenna violations"
    save_stage $stage
    if {$markers || $antennas} {
        error "$stage: $markers router violations and $antennas antenna violations are left; the database is saved for a look"
    }
}
