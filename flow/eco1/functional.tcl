source flow/lib/common.tcl
set build_dir $::env(ECO_BUILD)
file mkdir $build_dir/reports
set ::clock_tree_built 1
read_libraries {*}$repair_corners
read_db $::env(ECO_START)
read_constraints constraints/${block_name}_func.sdc
source [flow_script route.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco1_
set max_fanout 8                           ;# the cell library's limit, clock nets included

# RELEASED LAYOUT
# Every cell of the released layout is recorded, so that the edits can be counted and only new
# cells are placed. Fill is laid again at the end.
remove_fillers
global_route -start_incremental
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

proc new_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc new_inst {master name} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name of $master"
    }
    return $inst
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads that count: cell inputs and ports, antenna diodes aside.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return [concat $loads [$net getBTerms]]
}

# Of the nets that carry one signal, the one with the fewest loads and room for one more, nearest
# to a point: the released buffer trees keep the library's fanout limit.
proc net_with_room {nets x y} {
    global max_fanout
    set best {}
    foreach net [lsort -unique $nets] {
        set count [llength [net_loads $net]]
        if {$count >= $max_fanout} continue
        set driver [driver_iterm $net]
        set distance [expr {$driver eq "NULL" ? 0 : abs([lindex [[$driver getInst] getLocation] 0] - $x) + abs([lindex [[$driver getInst] getLocation] 1] - $y)}]
        if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $count $distance $net]
        }
    }
    if {$best eq ""} {
        return [lindex [lsort -unique $nets] 0]
    }
    return [lindex $best 2]
}

# FAN-IN CONES
# The edit list names the patched netlist's gates and nets; the cones' leaves are the released
# layout's registers, ports and macro pins, found by name.
set net_map {}
set new_registers {}
set new_gates {}
set old_drivers {}

proc eco_register {name master} {
    global new_registers
    regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_ scan_master
    lappend new_registers [new_inst $scan_master $name]
}

proc eco_gate {name master} {
    global new_gates
    lappend new_gates [new_inst $master $name]
}

proc eco_leaf {net kind name pin} {
    global block net_map
    switch $kind {
        register -
        macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: leaf $name is not in the released layout"
            }
            set target [[$inst findITerm $pin] getNet]
        }
        port {
            set target [[$block findBTerm $name] getNet]
            # An input port's own net feeds only its input buffer.
            set loads [net_loads $target]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set target [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
        }
        tie {
            error "eco: constant leaf $net is not handled"
        }
    }
    if {$target eq "NULL"} {
        error "eco: leaf $kind $name $pin has no net"
    }
    dict set net_map $net $target
}

proc mapped_net {net} {
    global net_map prefix
    if {[dict exists $net_map $net]} {
        return [dict get $net_map $net]
    }
    set target [new_net $prefix$net]
    dict set net_map $net $target
    return $target
}

proc eco_connect {name pin net} {
    global block
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "eco: $name/$pin is connected already"
    }
    $iterm connect [mapped_net $net]
}

# A changed register's data input leaves its released cone for the patched one.
proc eco_endpoint {name pin net} {
    global block old_drivers
    set iterm [[$block findInst $name] findITerm $pin]
    lappend old_drivers [$iterm getNet]
    $iterm disconnect
    $iterm connect [mapped_net $net]
}

# An output port keeps its port buffer, whose input moves to the patched cone.
proc eco_port {name net} {
    global block old_drivers
    set port_net [[$block findBTerm $name] getNet]
    set driver [driver_iterm $port_net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "eco: output port $name has no port buffer"
    }
    set input [[$driver getInst] findITerm A]
    lappend old_drivers [$input getNet]
    $input disconnect
    $input connect [mapped_net $net]
}

# A constant or reset pin of an added register shares the net of a released register's same pin.
proc eco_sibling {name pin siblings} {
    global block
    set inst [$block findInst $name]
    set nets [lmap sibling $siblings { [[$block findInst $sibling] findITerm $pin] getNet }]
    set location [[$block findInst [lindex $siblings 0]] getLocation]
    [$inst findITerm $pin] connect [net_with_room $nets {*}$location]
}

set clock_groups {}
set clock_siblings {}
proc eco_clock {name sibling} {
    global block clock_groups clock_siblings
    dict set clock_siblings [[$block findInst $name] getName] $sibling
    set leaf [[driver_iterm [[[$block findInst $sibling] findITerm CLK] getNet]] getInst]
    dict lappend clock_groups [$leaf getName] [$block findInst $name]
}

source $build_dir/cones.tcl

# SWEEP
# Gates that the released cones leave driving nothing go, with their antenna diodes, back to the
# registers, ports and macros that stay.
set removed {}
set stack $old_drivers
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[$net isSpecial] || [llength [net_loads $net]]} continue
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match clkbuf* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend stack $input
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        lappend removed [list [[$iterm getInst] getName] sg13g2_antennanp]
        odb::dbInst_destroy [$iterm getInst]
    }
    if {![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
global_connect

# PLACEMENT
# Added registers start at their clock sibling, gates at the mean of what they connect to, which
# settles in a few rounds. Legalization then moves only the new cells.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set position {}
dict for {leaf registers} $clock_groups {
    foreach register $registers {
        dict set position [$register getName] [inst_center [$block findInst [dict get $clock_siblings [$register getName]]]]
    }
}
foreach gate $new_gates {
    dict set position [$gate getName] {}
}

proc neighbour_points {inst} {
    global position
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {[dict exists $position $name]} {
                if {[dict get $position $name] ne ""} {
                    lappend points [dict get $position $name]
                }
            } elseif {[[$neighbour getMaster] isBlock]} {
                lappend points [list [[$other getBBox] xMin] [[$other getBBox] yMin]]
            } else {
                lappend points [inst_center $neighbour]
            }
        }
    }
    return $points
}

foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} {
    foreach gate [concat $new_gates $new_registers] {
        set points [neighbour_points $gate]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        dict set position [$gate getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
dict for {name point} $position {
    if {$point eq ""} {
        error "eco: $name connects to nothing placed"
    }
    set inst [$block findInst $name]
    $inst setLocation [expr {[lindex $point 0] - [[$inst getMaster] getWidth] / 2}] [expr {[lindex $point 1] - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# CLOCK LEAVES
# The released leaves drive the library's limit of eight registers. Each group of added registers
# gets a copy of its sibling's leaf, driven from the same branch, so that it arrives with its siblings.
set clock_leaves {}
dict for {leaf registers} $clock_groups {
    set sibling [$block findInst $leaf]
    set branch [[$sibling findITerm A] getNet]
    if {[llength [net_loads $branch]] >= $max_fanout} {
        error "eco: clock branch [$branch getName] has no room for another leaf"
    }
    set copy [new_inst [[$sibling getMaster] getName] ${prefix}$leaf]
    set output [lindex [lmap iterm [$sibling getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]} }] 0]
    [$copy findITerm A] connect $branch
    set net [new_net ${prefix}clknet_$leaf]
    [$copy findITerm $output] connect $net
    set x 0
    set y 0
    foreach register $registers {
        [$register findITerm CLK] connect $net
        set point [dict get $position [$register getName]]
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    $copy setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $copy setPlacementStatus PLACED
    lappend clock_leaves $copy
}
global_connect

# PLACEMENT OF THE NEW CELLS
# The placer goes on from the seeds above with every released cell locked. Legalization later
# moves only the new cells.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
estimate_parasitics -placement
global_placement -incremental -timing_driven -density $placement_density
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        unset_dont_touch [get_cells [$inst getName]]
    }
}

# Timing-driven placement may have rebuffered the new cones: the new cells are taken afresh.
set register_names [lmap register $new_registers { $register getName }]
set leaf_names [lmap leaf $clock_leaves { $leaf getName }]
set new_gates {}
set new_registers {}
set clock_leaves {}
set position {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} continue
    if {$name in $register_names} {
        lappend new_registers $inst
    } elseif {$name in $leaf_names} {
        lappend clock_leaves $inst
    } else {
        lappend new_gates $inst
    }
    dict set position $name [inst_center $inst]
}

# SCAN
# Each group of added registers joins the chain of the nearest released scan flop, right after it,
# nearest first. Their scan enables share the nets of released flops nearby.
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_released_flops {point count} {
    global released new_registers
    set keyed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || ![dict exists $released [$inst getName]]} continue
        lappend keyed [list [manhattan [inst_center $inst] $point] $inst]
    }
    lmap pair [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] { lindex $pair 1 }
}

set chain_inserts {}
dict for {leaf registers} $clock_groups {
    set centre [inst_center [lindex $clock_leaves [lsearch -exact [dict keys $clock_groups] $leaf]]]
    set nearby [nearest_released_flops $centre 16]
    set previous {}
    foreach flop $nearby {
        set tail [[$flop findITerm Q] getNet]
        set successors [lmap iterm [$tail getITerms] { expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]} }]
        if {[llength $successors] == 1} {
            set previous $flop
            set successor [lindex $successors 0]
            break
        }
    }
    if {$previous eq ""} {
        error "eco: no released scan flop near $leaf feeds the next one's scan input directly"
    }
    set enables [lmap flop $nearby { [$flop findITerm SCE] getNet }]
    set order {}
    set left $registers
    set here [inst_center $previous]
    while {[llength $left]} {
        set keyed [lmap flop $left { list [manhattan [dict get $position [$flop getName]] $here] $flop }]
        set nearest [lindex [lsort -integer -index 0 $keyed] 0 1]
        lappend order $nearest
        set here [dict get $position [$nearest getName]]
        set left [lsearch -all -inline -not -exact $left $nearest]
    }
    $successor disconnect
    foreach flop $order {
        [$flop findITerm SCD] connect $tail
        [$flop findITerm SCE] connect [net_with_room $enables {*}[dict get $position [$flop getName]]]
        set tail [[$flop findITerm Q] getNet]
    }
    $successor connect $tail
    dict set chain_inserts [$previous getName] [lmap flop $order { $flop getName }]
    puts "eco: [llength $order] added registers follow [$previous getName] in its scan chain"
}

# The released chain list gains the added registers.
set channel [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $channel]] \n]
close $channel
set chains {}
foreach line $chain_lines {
    if {[regexp {^chain (\d+) \d+$} $line -> index]} {
        dict set chains $index {}
    } else {
        set name [string trim $line]
        dict lappend chains $index $name
        if {[dict exists $chain_inserts $name]} {
            dict lappend chains $index {*}[dict get $chain_inserts $name]
            dict unset chain_inserts $name
        }
    }
}
if {[dict size $chain_inserts]} {
    error "eco: [dict keys $chain_inserts] are not in the released chain list"
}
set channel [open $build_dir/reports/scan_chains.txt w]
dict for {index flops} $chains {
    puts $channel "chain $index [llength $flops]"
    foreach flop $flops {
        puts $channel "  $flop"
    }
}
close $channel
puts "eco: chain lengths [lmap {index flops} $chains { llength $flops }]"

# ANTENNA DIODES
# As in the released top, a diode stands beside each new gate that a partition drives.
set diode_count 0
foreach gate [concat $new_gates $new_registers] {
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "jtr_path"} continue
        set diode [new_inst sg13g2_antennanp ${prefix}antenna_diode_$diode_count]
        [$diode findITerm A] connect $net
        $diode setLocation {*}[dict get $position [$gate getName]]
        $diode setPlacementStatus PLACED
        incr diode_count
    }
}
global_connect

# LEGALIZATION
set targets {}
foreach inst [concat $new_gates $new_registers $clock_leaves] {
    dict set targets $inst [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moves [lsort -integer -decreasing -index 0 [lmap {inst target} $targets { list [manhattan [$inst getLocation] $target] [$inst getName] }]]
set far [llength [lmap move $moves { expr {[lindex $move 0] > [ord::microns_to_dbu 10.0] ? 1 : [continue]} }]]
puts [format "eco: new cells moved %.1f um at most in legalization, %d by more than 10 um (%s)" \
    [ord::dbu_to_microns [lindex $moves 0 0]] $far \
    [join [lmap move [lrange $moves 0 4] { format "%s %.1f" [lindex $move 1] [ord::dbu_to_microns [lindex $move 0]] }] ", "]]

# ROUTING
# The wires of every net whose pins changed, or that reaches a new cell, are routed afresh.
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
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $build_dir/reports/functional.drc.rpt -verbose 1

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/reports/functional.antennas.rpt]
set channel [open $build_dir/reports/functional.drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $channel]]]
close $channel

# RECORD
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} continue
    lassign [dict get $released $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
        error "functional: released cell $name was resized or moved"
    }
}
set added {}
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    if {[dict exists $released [$inst getName]]} {
        incr kept
    } else {
        lappend added [list [$inst getName] $master]
    }
}
set channel [open $build_dir/reports/functional.cells.txt w]
foreach pair $added {
    puts $channel "added [join $pair { }]"
}
foreach pair $removed {
    puts $channel "removed [join $pair { }]"
}
close $channel
puts "functional: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets routed afresh"
puts "functional: $markers router violations, $antennas antenna violations"
save_stage functional
if {$markers || $antennas} {
    error "functional: $markers router violations and $antennas antenna violations are left; the database is saved for a look"
}
