set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]

# CLUSTER
# Name, cell, row in the cluster from the south, and the tie cell that holds its inputs. Each tie
# cell takes eight inputs, the library's fanout limit. Every input is tied low, so the flops sit in
# reset with the clock, scan enable and scan input held, and load no clock net or chain.
set spare_mix {
    tie0    sg13g2_tielo      0  -
    flop0   sg13g2_sdfrbpq_1  0  tie0
    tie1    sg13g2_tielo      1  -
    flop1   sg13g2_sdfrbpq_1  1  tie1
    tie2    sg13g2_tielo      2  -
    nand0   sg13g2_nand2_1    2  tie2
    nand1   sg13g2_nand2_1    2  tie2
    nor0    sg13g2_nor2_1     2  tie2
    nor1    sg13g2_nor2_1     2  tie2
    inv0    sg13g2_inv_1      2  tie1
    inv1    sg13g2_inv_1      2  tie1
    mux     sg13g2_mux2_1     2  tie0
    tie3    sg13g2_tielo      3  -
    xor     sg13g2_xor2_1     3  tie3
    aoi     sg13g2_a21oi_1    3  tie3
    oai     sg13g2_o21ai_1    3  tie3
    buffer  sg13g2_buf_2      3  tie1
}
set cluster_rows 4
set row_widths [lrepeat $cluster_rows 0]
foreach {name master row tie} $spare_mix {
    set width [[[ord::get_db] findMaster $master] getWidth]
    lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$cluster_rows * $row_height}]

# PATTERN
# Every top site stays within reach of a complete cluster, so that the next change to the top can
# be made in metal alone. Beyond that the clusters stand where a change is likeliest.
set coverage_radius 200.0                  ;# um from any top site or register to the nearest cluster
set fill_radius 187.0                      ;# um, below the reach, for the coarse sites that the cover works on
set cluster_count 34                       ;# about 2% of the top's cells, 2.5% at most
set loop_room 3                            ;# complete clusters within reach of every loop filter register
set loop_reach 185.0                       ;# um, below the reach, since placement still moves registers after the clusters
set rest_charge 2.0                        ;# coarse sites that a register of the rest costs
set cluster_spacing 60.0                  ;# um between the centres of two clusters at least
set bus_reach 130.0                        ;# um of the spine east of the partitions that its buses take
set edge_clearance [expr {2 * $row_height}] ;# port buffers under the pins on the core edges

# FLOORPLAN
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "jtr_path"} {
        lappend partitions $inst
    } elseif {$master_name eq $sram_cell} {
        lappend srams $inst
    }
}
if {[llength $partitions] != 4 || [llength $srams] != 4} {
    error "spares: [llength $partitions] partitions and [llength $srams] delay-line SRAMs found, 4 of each expected"
}
set spine_west [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] xMax }]]
lassign [lmap value $macro_halo { ord::microns_to_dbu $value }] halo_x halo_y

# Row segments by their southern edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# KEEP-OUTS
# Fixed cells and macros with their halos (the globally placed cells move aside later), every placement blockage (the channels and the delay
# cells' room along the SRAM pins), the core's edges and the spine's bus channels. In the routed
# top of 6937be3 the exchange, configuration, phase update and scan buses and 97% of their
# repeaters in the spine lay within 120 um of the partitions' east edges, and east of 130 um only
# the stream and timing error buses crossed it on Metal3 and above, so clusters in the spine stay
# east of that.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set margin_x [expr {[$inst isBlock] ? $halo_x : 0}]
    set margin_y [expr {[$inst isBlock] ? $halo_y : 0}]
    lappend keep_outs [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend keep_outs [list $spine_west [$core yMin] [expr {$spine_west + [ord::microns_to_dbu $bus_reach]}] [$core yMax]]
lappend keep_outs [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $edge_clearance}]]
lappend keep_outs [list [$core xMin] [expr {[$core yMax] - $edge_clearance}] [$core xMax] [$core yMax]]
lappend keep_outs [list [expr {[$core xMax] - $edge_clearance}] [$core yMin] [$core xMax] [$core yMax]]

proc overlaps {box others} {
    lassign $box x1 y1 x2 y2
    foreach other $others {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
            return 1
        }
    }
    return 0
}

proc cluster_fits {x y} {
    global rows row_height cluster_rows cluster_width cluster_height keep_outs
    for {set row 0} {$row < $cluster_rows} {incr row} {
        set row_y [expr {$y + $row * $row_height}]
        set found 0
        foreach segment [expr {[dict exists $rows $row_y] ? [dict get $rows $row_y] : {}}] {
            lassign $segment x1 x2
            if {$x1 <= $x && $x + $cluster_width <= $x2} {
                set found 1
                break
            }
        }
        if {!$found} {
            return 0
        }
    }
    expr {![overlaps [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]] $keep_outs]}
}

# Distance from a point to a cluster's outline, in dbu
proc reach {x y place} {
    global cluster_width cluster_height
    lassign $place a1 b1
    set a2 [expr {$a1 + $cluster_width}]
    set b2 [expr {$b1 + $cluster_height}]
    expr {hypot(max($a1 - $x, 0, $x - $a2), max($b1 - $y, 0, $y - $b2))}
}

# PLACEMENT
# The clusters go in after global placement, which shows where the registers of the modules that a
# change is likeliest to touch have landed. They are fixed, and detailed placement moves the cells
# beneath them aside.
set module_groups {
    {u_regfile.* u_axi_slave.*}
    {u_loop_filter.* u_phase_tracker.*}
    {u_deskew.* u_framer.*}
}
set registers {}                          ;# x y group, group 3 for the rest of the top
set loop_places {}
set loop_filter {}                        ;# indices of the loop filter's registers
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set group 3
    for {set index 0} {$index < 3} {incr index} {
        foreach pattern [lindex $module_groups $index] {
            if {[string match $pattern $name]} {
                set group $index
            }
        }
    }
    set box [$inst getBBox]
    lappend registers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $group
    set loop [loop_of $name]
    if {$loop ne ""} {
        dict lappend loop_places $loop [lrange $registers end-2 end-1]
    }
    if {[string match u_loop_filter.* $name]} {
        lappend loop_filter [expr {[llength $registers] / 3 - 1}]
    }
}

# LOOP TAPS
# Each loop with its gains goes to the register tap nearest its mean place, and the clock stage hangs
# all of them there.
set channel [open $build_dir/reports/loop_taps.txt w]
foreach loop [lsort [dict keys $loop_places]] {
    set places [dict get $loop_places $loop]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places])}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places])}]
    set best ""
    foreach tap [lsort [lmap inst [$block getInsts] { expr {[string match clk_trunk_registers* [$inst getName]] ? $inst : [continue]} }]] {
        lassign [$tap getLocation] tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$tap getName]
            set best_distance $distance
        }
    }
    puts $channel "loop $loop [llength $places] $best"
    puts [format "spares: loop %d, %d registers with its gains, mean place %.1f %.1f um, tap %s" $loop [llength $places] \
        [expr {$x / [$block getDefUnits]}] [expr {$y / [$block getDefUnits]}] $best]
}
close $channel
if {[dict size $loop_places] != 4} {
    error "spares: the placement shows registers of [dict size $loop_places] loops, not 4"
}
set group_sizes {0 0 0 0}
foreach {x y group} $registers {
    lset group_sizes $group [expr {[lindex $group_sizes $group] + 1}]
}
if {0 in [lrange $group_sizes 0 2]} {
    error "spares: the placement shows no register of [lindex $module_groups [lsearch $group_sizes 0]]"
}
puts "spares: placed registers by group [join $group_sizes {, }]"

# CANDIDATES
# Free places on a grid of 20 um by five rows, with the registers that each would reach.
set radius [ord::microns_to_dbu $coverage_radius]
set candidates {}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y [expr {5 * $row_height}]} {
    for {set x $spine_west} {$x < [$core xMax]} {incr x [expr {42 * $site_width}]} {
        if {![cluster_fits $x $y]} continue
        set reached {}
        set index 0
        foreach {register_x register_y group} $registers {
            if {[reach $register_x $register_y [list $x $y]] <= $radius} {
                lappend reached $index
            }
            incr index
        }
        lappend candidates [list $x $y $reached]
    }
}
puts "spares: [llength $candidates] candidate places"

set places {}
proc spaced {x y} {
    global places cluster_spacing
    foreach place $places {
        if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) < [ord::microns_to_dbu $cluster_spacing]} {
            return 0
        }
    }
    return 1
}

set reach_of {}                           ;# registers that a place reaches
proc add_cluster {x y kind reached} {
    global places keep_outs cluster_width cluster_height reach_of
    dict set reach_of [list $x $y] $reached
    lappend places [list $x $y $kind]
    lappend keep_outs [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
}

# SITES
# Every row site outside the full blockages, at a flop's centre, and a coarse sample of them.
set full_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend full_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set flop_half_width [expr {[[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth] / 2}]
proc sample_sites {step row_step} {
    global rows row_height flop_half_width full_blockages core
    set sites {}
    dict for {y segments} $rows {
        if {(($y - [$core yMin]) / $row_height) % $row_step} continue
        set centre_y [expr {$y + $row_height / 2}]
        foreach segment $segments {
            lassign $segment x1 x2
            for {set x [expr {$x1 + $flop_half_width}]} {$x <= $x2 - $flop_half_width} {incr x $step} {
                if {![overlaps [list $x $centre_y [expr {$x + 1}] [expr {$centre_y + 1}]] $full_blockages]} {
                    lappend sites $x $centre_y
                }
            }
        }
    }
    return $sites
}

# Registers in reach by group, and the likely groups' means above the rest's, lowest and summed
proc group_gains {reached} {
    global registers
    set gains {0 0 0 0}
    foreach index $reached {
        set group [lindex $registers [expr {3 * $index + 2}]]
        lset gains $group [expr {[lindex $gains $group] + 1}]
    }
    return $gains
}

proc margins {totals} {
    global group_sizes
    set means [lmap total $totals size $group_sizes { expr {double($total) / $size} }]
    set margins [lmap mean [lrange $means 0 2] { expr {$mean - [lindex $means 3]} }]
    list [tcl::mathfunc::min {*}$margins] [tcl::mathop::+ {*}$margins]
}

# COVER
# While a coarse site or a placed register lies beyond reach, a cluster goes at the free place within reach of the
# farthest one that reaches the most sites still uncovered, less a charge for the rest's registers.
set group_totals {0 0 0 0}
set coarse [concat [sample_sites [ord::microns_to_dbu 20] 5] [join [lmap {x y group} $registers { list $x $y }]]]
set fill [ord::microns_to_dbu $fill_radius]
set nearest {}
foreach {x y} $coarse {
    set distance inf
    foreach place $places {
        set distance [expr {min($distance, [reach $x $y $place])}]
    }
    lappend nearest $distance
}
while 1 {
    set worst -1
    set index 0
    foreach distance $nearest {
        if {$distance > $fill && ($worst < 0 || $distance > [lindex $nearest $worst])} {
            set worst $index
        }
        incr index
    }
    if {$worst < 0} break
    lassign [lrange $coarse [expr {2 * $worst}] [expr {2 * $worst + 1}]] worst_x worst_y
    set best {}
    foreach candidate $candidates {
        lassign $candidate x y reached
        if {[reach $worst_x $worst_y [list $x $y]] > $fill || ![cluster_fits $x $y]} continue
        set gain 0.0
        set index 0
        foreach {site_x site_y} $coarse {
            if {[lindex $nearest $index] > $fill && [reach $site_x $site_y [list $x $y]] <= $fill} {
                set gain [expr {$gain + 1.0}]
            }
            incr index
        }
        set gain [expr {$gain - $rest_charge * [lindex [group_gains $reached] 3]}]
        if {![llength $best] || $gain > [lindex $best 0]} {
            set best [list $gain $x $y $reached]
        }
    }
    if {![llength $best]} {
        error [format "spares: no free place within %.0f um of the top site at %.2f, %.2f um" \
            $fill_radius [ord::dbu_to_microns $worst_x] [ord::dbu_to_microns $worst_y]]
    }
    lassign $best gain x y reached
    add_cluster $x $y cover $reached
    set group_totals [lmap total $group_totals gain [group_gains $reached] { expr {$total + $gain} }]
    set index 0
    foreach {site_x site_y} $coarse {
        lset nearest $index [expr {min([lindex $nearest $index], [reach $site_x $site_y [list $x $y]])}]
        incr index
    }
}

# A cover cluster that later ones made redundant goes, those that reach the most of the rest's
# registers first.
proc covered_without {skip} {
    global coarse places fill
    foreach {x y} $coarse {
        set covered 0
        foreach place $places {
            if {$place ne $skip && [reach $x $y $place] <= $fill} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}
set by_rest [lsort -integer -decreasing -index 1 [lmap place $places {
    list $place [lindex [group_gains [dict get $reach_of [lrange $place 0 1]]] 3]
}]]
foreach entry $by_rest {
    set place [lindex $entry 0]
    if {![covered_without $place]} continue
    lassign $place x y
    set places [lsearch -all -inline -exact -not $places $place]
    set keep_outs [lsearch -all -inline -exact -not $keep_outs [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]]
    set group_totals [lmap total $group_totals gain [group_gains [dict get $reach_of [list $x $y]]] { expr {$total - $gain} }]
}

# LOOP ROOM
# Every register of the loop filter keeps three complete clusters within reach, since a change like
# that of release 1.3 took the one mux of each of three clusters.
set loop_fill [ord::microns_to_dbu $loop_reach]
proc loop_short {} {
    global loop_filter registers places loop_fill loop_room
    set short {}
    foreach index $loop_filter {
        set x [lindex $registers [expr {3 * $index}]]
        set y [lindex $registers [expr {3 * $index + 1}]]
        set count 0
        foreach place $places {
            if {[reach $x $y $place] <= $loop_fill} {
                incr count
            }
        }
        if {$count < $loop_room} {
            lappend short $index
        }
    }
    return $short
}
while {[llength [set short [loop_short]]]} {
    set best {}
    foreach candidate $candidates {
        lassign $candidate x y reached
        if {![spaced $x $y] || ![cluster_fits $x $y]} continue
        set gain 0
        foreach index $short {
            if {[reach [lindex $registers [expr {3 * $index}]] [lindex $registers [expr {3 * $index + 1}]] [list $x $y]] <= $loop_fill} {
                incr gain
            }
        }
        if {!$gain} continue
        # On a tie, the place that most raises the likely groups above the rest
        set totals [lmap total $group_totals group_gain [group_gains $reached] { expr {$total + $group_gain} }]
        set lowest [lindex [margins $totals] 0]
        if {![llength $best] || $gain > [lindex $best 0] || ($gain == [lindex $best 0] && $lowest > [lindex $best 1])} {
            set best [list $gain $lowest $x $y $reached]
        }
    }
    if {![llength $best]} {
        error "spares: [llength $short] loop filter registers short of $loop_room clusters, and no free place reaches one"
    }
    lassign $best gain lowest x y reached
    add_cluster $x $y loop $reached
    set group_totals [lmap total $group_totals gain [group_gains $reached] { expr {$total + $gain} }]
}
if {[llength $places] > $cluster_count} {
    error "spares: [llength $places] clusters for reach and loop room, over the $cluster_count planned"
}

# LIKELY CLUSTERS
# The rest of the count goes, one cluster at a time, where it most raises the lowest of the three
# likely groups' mean count of clusters in reach above the rest's, and on a tie the sum of the
# three, so the decoupling matrix in the middle band gets no more than the reach rule asks.
while {[llength $places] < $cluster_count} {
    set best {}
    foreach candidate $candidates {
        lassign $candidate x y reached
        if {![spaced $x $y] || ![cluster_fits $x $y]} continue
        set totals [lmap total $group_totals gain [group_gains $reached] { expr {$total + $gain} }]
        lassign [margins $totals] lowest sum
        if {![llength $best] || $lowest > [lindex $best 0] || ($lowest == [lindex $best 0] && $sum > [lindex $best 1])} {
            set best [list $lowest $sum $x $y $totals $reached]
        }
    }
    if {![llength $best]} {
        error "spares: no free place for cluster [expr {[llength $places] + 1}] of $cluster_count"
    }
    lassign $best lowest sum x y group_totals reached
    add_cluster $x $y likely $reached
}

# CELLS
# Outputs stay open. Cells and tie nets are fixed and untouchable, so repair neither resizes,
# removes nor buffers them.
proc row_orient {y} {
    global rows
    lindex [dict get $rows $y] 0 2
}

# Numbered from the north, and west to east within a row.
set places [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $places]]
set index 0
foreach place $places {
    lassign $place x y
    set prefix [format spare_%02d $index]
    set offsets [lrepeat $cluster_rows 0]
    set ties {}
    set cluster {}
    foreach {name master_name row tie} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        set row_y [expr {$y + $row * $row_height}]
        $inst setOrient [row_orient $row_y]
        $inst setLocation [expr {$x + [lindex $offsets $row]}] $row_y
        $inst setPlacementStatus FIRM
        lappend cluster $inst
        lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
        if {$tie eq "-"} {
            set net [odb::dbNet_create $block ${prefix}_${name}_net]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            dict set ties $name $net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $ties $tie]
            }
        }
    }
    foreach inst $cluster {
        $inst setDoNotTouch 1
    }
    dict for {name net} $ties {
        $net setDoNotTouch 1
    }
    incr index
}
global_connect

# COVERAGE
# Every row site at 10 um steps, and every placed register, against the nearest
# cluster's outline.
set worst {0 0 0}
foreach {x y} [concat [sample_sites [ord::microns_to_dbu 10] 1] [join [lmap {x y group} $registers { list $x $y }]]] {
    set distance inf
    foreach place $places {
        set distance [expr {min($distance, [reach $x $y $place])}]
    }
    if {$distance > [lindex $worst 0]} {
        set worst [list $distance $x $y]
    }
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [lmap value $worst { expr {$value / $dbu} }] reach worst_x worst_y

# Clusters within reach of the placed registers, on average, by group
set means {}
for {set group 0} {$group < 4} {incr group} {
    set total 0
    foreach {x y member} $registers {
        if {$member != $group} continue
        foreach place $places {
            if {[reach $x $y $place] <= $radius} {
                incr total
            }
        }
    }
    lappend means [format %.2f [expr {double($total) / [lindex $group_sizes $group]}]]
}

set report [open $build_dir/reports/spare_cells.txt w]
set index 0
foreach place $places {
    lassign $place x y kind
    puts $report [format "spare_%02d %.2f %.2f %s" $index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $kind]
    incr index
}
close $report
set kinds [lmap place $places { lindex $place 2 }]
puts [format "spares: %d clusters of %d cells, %d to cover the top, %d for room at the loop filter and %d toward the likely modules; every top site and placed register within %.1f um of one, the farthest at %.2f, %.2f um" \
    [llength $places] [expr {[llength $spare_mix] / 4}] [llength [lsearch -all $kinds cover]] [llength [lsearch -all $kinds loop]] \
    [llength [lsearch -all $kinds likely]] $reach $worst_x $worst_y]
puts "spares: clusters within reach of the placed registers, by group (register file and AXI slave, loops and phase tracker, deskew and framer, rest) [join $means {, }]"
if {$reach > $coverage_radius} {
    error [format "spares: a top site or register at %.2f, %.2f um lies %.1f um from the nearest cluster, over %.0f um" \
        $worst_x $worst_y $reach $coverage_radius]
}
