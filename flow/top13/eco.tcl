source flow/lib/common.tcl
set ::clock_tree_built 1
read_libraries {*}$repair_corners
read_db $::env(ECO_START)
read_constraints constraints/${block_name}_func.sdc
source flow/top12/route.tcl
set_thread_count 8
set block [ord::get_db_block]

# THE 1.2 LAYOUT
# Every cell and every net's pins are recorded, so that the stage can show that no cell was added,
# removed, moved or resized, and which nets changed. Fill stays where it is.
set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
global_route -start_incremental

# EDITS
# The edit list names each pin with the net that it leaves, which must be the one in the database.
# A spare pin leaves the tie of its own cluster, and a spare output has no net until it is used.
proc find_pin {cell pin} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        error "eco: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $cell has no pin $pin"
    }
    return $iterm
}

proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

set used {}
set registers {}
set channel [open $::env(ECO_EDITS)]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words kind cell pin before after
    switch -- $kind {
        connect -
        move {
            if {[llength $words] != 5} {
                error "eco: cannot read '$line'"
            }
            set iterm [find_pin $cell $pin]
            set current [$iterm getNet]
            set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
            if {$current_name ne $before} {
                error "eco: $cell/$pin is on $current_name, not on $before as the edit list says"
            }
            if {$kind eq "connect"} {
                if {![regexp {^(spare_\d+)_} $cell -> cluster]} {
                    error "eco: $cell is not a spare cell"
                }
                if {$before ne "-" && ![regexp "^${cluster}_tie\\d+_net\$" $before]} {
                    error "eco: spare pin $cell/$pin is on $before, not on a tie of its cluster"
                }
                dict set used $cell 1
            }
            # Spare cells and their ties are held against repair; the hold is lifted for the edit and set again.
            set inst [$iterm getInst]
            set target [net_named $after]
            set held [list [$inst isDoNotTouch] [expr {$current ne "NULL" && [$current isDoNotTouch]}] [$target isDoNotTouch]]
            $inst setDoNotTouch 0
            $target setDoNotTouch 0
            if {$current ne "NULL"} {
                $current setDoNotTouch 0
                $iterm disconnect
                $current setDoNotTouch [lindex $held 1]
            }
            $iterm connect $target
            $inst setDoNotTouch [lindex $held 0]
            $target setDoNotTouch [lindex $held 2]
        }
        register {
            dict set registers $cell $pin
        }
        default {
            error "eco: cannot read '$line'"
        }
    }
}
puts "eco: [dict size $used] spare cells used: [lsort [dict keys $used]]"

# SCAN
# The new register follows the 1.2 register whose scan output it takes, and the chain list is
# written again with the new lengths.
set chains_in [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $chains_in]] \n]
close $chains_in
set follows {}
foreach cell [dict keys $registers] {
    set scan_in [[find_pin $cell SCD] getNet]
    set driver [lindex [lmap iterm [$scan_in getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]} }] 0]
    dict set follows $driver $cell
}
set chains {}
set inserted 0
foreach chain_line $chain_lines {
    if {[regexp {^chain (\d+) (\d+)$} $chain_line -> index length]} {
        dict set chains $index {}
        continue
    }
    set name [string trim $chain_line]
    dict lappend chains $index $name
    if {[dict exists $follows [string map {\\ {}} $name]]} {
        dict lappend chains $index [dict get $follows [string map {\\ {}} $name]]
        incr inserted
    }
}
if {$inserted != [dict size $registers]} {
    error "eco: $inserted of [dict size $registers] new registers found their place in the chain list"
}
set chains_out [open $build_dir/reports/scan_chains.txt w]
dict for {index flops} $chains {
    puts $chains_out "chain $index [llength $flops]"
    foreach flop $flops {
        puts $chains_out "  $flop"
    }
}
close $chains_out
puts "eco: chain lengths [lmap {index flops} $chains { llength $flops }]"

# CHECK BEFORE ROUTING
# The netlist as connected, for the equivalence check.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/reports/connected.v
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name] || [dict get $standing $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: cell $name is new, moved or resized"
        incr changed_cells
    }
}
if {$changed_cells || [llength [$block getInsts]] != [dict size $standing]} {
    error "eco: the edits changed cells, which a metal-only change must not"
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set channel [open $build_dir/reports/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco: [dict size $touched] nets whose pins changed are routed afresh"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/1_eco.drc.rpt -verbose 1 {*}$detailed_route_args

# CHECKS
set antennas [check_antennas -report_file $build_dir/reports/1_eco.antennas.rpt]
set channel [open $build_dir/reports/1_eco.drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $channel]]]
close $channel
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name] || [dict get $standing $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "eco: routing changed cell $name"
    }
}
puts "1_eco: $markers router violations, $antennas antenna violations"
save_stage 1_eco
if {$markers || $antennas} {
    error "1_eco: $markers router violations and $antennas antenna violations are left; the database is saved for a look"
}

extract_corners $repair_corners $build_dir/reports/1_eco
read_corner_parasitics $repair_corners $build_dir/reports/1_eco
timing_summary 1_eco $repair_corners
