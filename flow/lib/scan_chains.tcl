# CHAIN ORDER
# Each chain runs out along an outer band of its region and back along an inner one, in strips of
# this width.
set strip_width 40.0

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_x {inst} { lindex [$inst getLocation] 0 }
proc inst_y {inst} { lindex [$inst getLocation] 1 }

proc sort_by {key flops} {
    set keyed [lmap flop $flops { list [$key $flop] $flop }]
    lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }
}

# Strips across x, walked west or east, with y alternating from strip to strip.
proc serpentine {flops westward} {
    global strip_width
    set width [ord::microns_to_dbu $strip_width]
    set strips [dict create]
    foreach flop $flops {
        dict lappend strips [expr {[inst_x $flop] / $width}] $flop
    }
    set columns [lsort -integer [dict keys $strips]]
    if {$westward} {
        set columns [lreverse $columns]
    }
    set order {}
    set upward 1
    foreach column $columns {
        set strip [sort_by inst_y [dict get $strips $column]]
        lappend order {*}[expr {$upward ? $strip : [lreverse $strip]}]
        set upward [expr {!$upward}]
    }
    return $order
}

# Out along the band farther from the middle, back along the nearer one.
proc u_order {flops outer_is_north} {
    set by_y [sort_by inst_y $flops]
    set half [expr {[llength $by_y] / 2}]
    set south [lrange $by_y 0 [expr {$half - 1}]]
    set north [lrange $by_y $half end]
    if {$outer_is_north} {
        return [concat [serpentine $north 1] [serpentine $south 0]]
    }
    return [concat [serpentine $south 1] [serpentine $north 0]]
}

# Split flops into count groups of equal size, in the order given.
proc split_even {flops count} {
    set groups {}
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend groups [lrange $flops $first $last]
    }
    return $groups
}

# Synchronizer first stages, each with the stage that it feeds.
proc synchronizer_pairs {pattern} {
    set pairs {}
    foreach flop [scan_flops] {
        if {![string match $pattern [$flop getName]]} continue
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [string match $pattern [$next getName]] && [string match sg13g2_sdfrbp* [[$next getMaster] getName]]} {
            lappend pairs [list $flop $next]
        }
    }
    return $pairs
}

# A first stage is followed at once by its second stage, so no chain ends on it and its
# output feeds no other flop.
proc keep_synchronizers_whole {chains pairs} {
    foreach pair $pairs {
        lassign $pair first second
        set chains [lmap chain $chains { lsearch -all -inline -exact -not $chain $second }]
        set chains [lmap chain $chains {
            set at [lsearch -exact $chain $first]
            expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second]}
        }]
    }
    return $chains
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc connect_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Drive an output port's net from another net through a new buffer, removing the tie or
# buffer that held it low.
proc drive_port {port_net source_net name} {
    set block [ord::get_db_block]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_unused $driver
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $port_net
    set bterm [lindex [$port_net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax]))}] [expr {max([$core yMin], min($y, [$core yMax]))}]
    $buffer setPlacementStatus PLACED
}

proc remove_if_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return
        }
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_if_unused [$iterm getInst]
            }
        }
    }
}

# Link the flops of one chain from a start net; returns the net of the last flop.
proc link_chain {chain start_net} {
    set net $start_net
    foreach flop $chain {
        connect_input [$flop findITerm SCD] $net
        set net [output_net $flop Q]
    }
    return $net
}

proc report_chains {chains} {
    global build_dir
    set lengths [lmap chain $chains { llength $chain }]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "scan: [llength $chains] chains, lengths $lengths"
    set channel [open $build_dir/reports/scan_chains.txt w]
    set index 0
    foreach chain $chains {
        puts $channel "chain $index [llength $chain]"
        foreach flop $chain {
            puts $channel "  [$flop getName]"
        }
        incr index
    }
    close $channel
    if {$shortest == 0 || ($longest - $shortest) > 0.1 * $longest} {
        error "scan: chain lengths $lengths differ by more than 10%"
    }
}
