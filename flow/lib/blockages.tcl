proc placement_blockage {x1 y1 x2 y2 {max_density 0}} {
    set block [ord::get_db_block]
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    if {$max_density > 0} {
        $blockage setMaxDensity $max_density
    } else {
        $blockage setSoft
    }
}

# Hold into the SRAM needs delay cells beside its timed inputs, so a strip along the pin
# edge, beyond the halo, is held at half density for them.
proc delay_cell_room {sram halo_y depth} {
    set box [$sram getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    if {[$sram getOrient] eq "MX"} {
        set edge [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]
        placement_blockage $x1 $edge $x2 [expr {$edge + $depth}] 50
    } else {
        set edge [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}]
        placement_blockage $x1 [expr {$edge - $depth}] $x2 $edge 50
    }
}
