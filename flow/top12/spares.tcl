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
# be made in metal alone.
set coverage_radius 200.0                  ;# um from any top site to the nearest cluster
set likely_pitch 240.0                     ;# um between clusters where a change is likeliest
set base_pitch 360.0
set band_row_pitch 240.0                   ;# um between rows of clusters across a band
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
set spine_east [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
set column_east [expr {[$core xMax] - $edge_clearance - $cluster_width}]
lassign [lmap value $macro_halo { ord::microns_to_dbu $value }] halo_x halo_y
set delay_cell_room [ord::microns_to_dbu $delay_cell_depth]

# Row segments by their southern edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# KEEP-OUTS
# Placed cells and macros with their halos, every placement blockage (the channels and the delay
# cells' room along the SRAM pins), and the spine, whose buses and repeaters keep its width.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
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
set spine [list $spine_west [$core yMin] $spine_east [$core yMax]]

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

proc cluster_fits {x y in_spine} {
    global rows row_height cluster_rows cluster_width cluster_height keep_outs spine
    for {set row 0} {$row < $cluster_rows} {incr row} {
        set found 0
        foreach segment [expr {[dict exists $rows [expr {$y + $row * $row_height}]] ? [dict get $rows [expr {$y + $row * $row_height}]] : {}}] {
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
    set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
    if {!$in_spine && [overlaps $box [list $spine]]} {
        return 0
    }
    expr {![overlaps $box $keep_outs]}
}

# The free place nearest to a wanted south-west corner, on the site and row grid.
proc nearest_fit {x y {in_spine 0}} {
    global core site_width row_height
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    set best {}
    for {set step 0} {$step <= 40} {incr step} {
        set reach [expr {$step * $row_height}]
        if {[llength $best] && $reach > [lindex $best 0]} break
        foreach dy [lsort -unique [list $reach [expr {-$reach}]]] {
            for {set sites 0} {$sites <= 400} {incr sites} {
                set dx [expr {$sites * $site_width}]
                set distance [expr {hypot($dx, $dy)}]
                if {[llength $best] && $distance >= [lindex $best 0]} break
                foreach sign {1 -1} {
                    if {[cluster_fits [expr {$x + $sign * $dx}] [expr {$y + $dy}] $in_spine]} {
                        set best [list $distance [expr {$x + $sign * $dx}] [expr {$y + $dy}]]
                        break
                    }
                }
            }
        }
    }
    if {![llength $best]} {
        error "spares: no room for a cluster near [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um"
    }
    lrange $best 1 2
}

# Values from a to b at most pitch apart, both ends included.
proc spread {a b pitch} {
    if {$b - $a < 1} {
        return [list $a]
    }
    set count [expr {int(ceil(double($b - $a) / $pitch)) + 1}]
    set values {}
    for {set index 0} {$index < $count} {incr index} {
        lappend values [expr {round($a + $index * double($b - $a) / ($count - 1))}]
    }
    return $values
}

# BANDS
# The east column between the SRAMs' keep-outs: each SRAM with its halo, and on its pin side the
# delay cells' room (pins north for MX, south for R0).
set sram_spans {}
foreach sram $srams {
    set box [$sram getBBox]
    set south [expr {[$box yMin] - $halo_y - ([$sram getOrient] eq "R0" ? $delay_cell_room : 0)}]
    set north [expr {[$box yMax] + $halo_y + ([$sram getOrient] eq "MX" ? $delay_cell_room : 0)}]
    lappend sram_spans [list $south $north [$sram getOrient]]
}
set sram_spans [lsort -integer -index 0 $sram_spans]
set bands {}
set floor [$core yMin]
set floor_pins 0
foreach span $sram_spans {
    lassign $span south north orient
    if {$south - $floor >= $cluster_height} {
        lappend bands [list $floor $south $floor_pins [expr {$orient eq "R0"}]]
    }
    set floor $north
    set floor_pins [expr {$orient eq "MX"}]
}
lappend bands [list $floor [$core yMax] $floor_pins 0]

# CLUSTERS IN THE BANDS
# A row along an SRAM's pin edge serves its delay line. The AXI slave and register file stand at
# the north end, the matrix, loops, phase tracker and framer in the middle, so every band but the
# southmost takes the closer pitch; the southmost holds only delay line 3 along its SRAM.
set places {}
foreach band $bands {
    lassign $band south north south_pins north_pins
    set low [expr {$south == [$core yMin] ? $south + $edge_clearance : $south}]
    set high [expr {$north == [$core yMax] ? $north - $edge_clearance - $cluster_height : $north - $cluster_height}]
    set southmost [expr {$south == [$core yMin]}]
    foreach y [spread $low $high [ord::microns_to_dbu $band_row_pitch]] {
        set delay_line [expr {($y == $low && $south_pins) || ($y == $high && $north_pins)}]
        set pitch [expr {$delay_line || !$southmost ? $likely_pitch : $base_pitch}]
        foreach x [spread $spine_east $column_east [ord::microns_to_dbu $pitch]] {
            lappend places [concat [nearest_fit $x $y] [expr {$pitch == $likely_pitch ? "close" : "base"}]]
            lappend keep_outs [list {*}[lrange [lindex $places end] 0 1] \
                [expr {[lindex $places end 0] + $cluster_width}] [expr {[lindex $places end 1] + $cluster_height}]]
        }
    }
}

# CLUSTERS IN THE SPINE
# The spine's west edge beside an SRAM pair lies up to 226 um from any place in the bands, so one
# cluster stands in the spine where the pair's SRAMs meet back to back, against their halo. Both
# SRAMs' pins face away from there, and the cluster takes 19 um of the spine's width over four rows.
set sram_boxes [lsort -integer -index 1 [lmap sram $srams { list [$sram getOrient] [[$sram getBBox] yMin] [[$sram getBBox] yMax] }]]
set spine_clusters 0
for {set index 0} {$index < [llength $sram_boxes] - 1} {incr index} {
    lassign [lindex $sram_boxes $index] lower_orient -> lower_top
    lassign [lindex $sram_boxes [expr {$index + 1}]] upper_orient upper_bottom
    if {$lower_orient ne "R0" || $upper_orient ne "MX"} continue
    set y [expr {($lower_top + $upper_bottom - $cluster_height) / 2}]
    lappend places [concat [nearest_fit [expr {$spine_east - $halo_x - $cluster_width}] $y 1] spine]
    lappend keep_outs [list {*}[lrange [lindex $places end] 0 1] \
        [expr {[lindex $places end 0] + $cluster_width}] [expr {[lindex $places end 1] + $cluster_height}]]
    incr spine_clusters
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
# Every row site outside the full blockages, at a flop's centre, against the nearest cluster's outline.
set full_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend full_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set flop_half_width [expr {[[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth] / 2}]
set sample_step [ord::microns_to_dbu 10]
set cluster_boxes [lmap place $places { lassign $place x y; list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}] }]
set worst {0 0 0}
dict for {y segments} $rows {
    set centre_y [expr {$y + $row_height / 2}]
    foreach segment $segments {
        lassign $segment x1 x2
        for {set x [expr {$x1 + $flop_half_width}]} {$x <= $x2 - $flop_half_width} {incr x $sample_step} {
            if {[overlaps [list $x $centre_y [expr {$x + 1}] [expr {$centre_y + 1}]] $full_blockages]} continue
            set nearest inf
            foreach box $cluster_boxes {
                lassign $box a1 b1 a2 b2
                set distance [expr {hypot(max($a1 - $x, 0, $x - $a2), max($b1 - $centre_y, 0, $centre_y - $b2))}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > [lindex $worst 0]} {
                set worst [list $nearest $x $centre_y]
            }
        }
    }
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [lmap value $worst { expr {$value / $dbu} }] reach worst_x worst_y

set report [open $build_dir/reports/spare_cells.txt w]
set index 0
foreach place $places {
    lassign $place x y pitch
    puts $report [format "spare_%02d %.2f %.2f %s" $index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pitch]
    incr index
}
close $report
puts [format "spares: %d clusters of %d cells, %d in the spine; every top site within %.1f um of one, the farthest at %.2f, %.2f um" \
    [llength $places] [expr {[llength $spare_mix] / 4}] $spine_clusters $reach $worst_x $worst_y]
if {$reach > $coverage_radius} {
    error [format "spares: a top site at %.2f, %.2f um lies %.1f um from the nearest cluster, over %.0f um" \
        $worst_x $worst_y $reach $coverage_radius]
}
