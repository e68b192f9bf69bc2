# PARTITIONS
# No top signal may cross a partition. The abstract leaves TopMetal1 open between the partition's
# supply straps, so the top obstructs those gaps itself, keeping clear of the straps by the layer's
# spacing so that the obstructions touch no metal.
set layer [[ord::get_db_tech] findLayer TopMetal1]
set spacing [$layer getSpacing]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "jtr_path"} continue
    set box [$inst getBBox]
    set transform [$inst getTransform]
    set straps {}
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $layer} continue
                set rect [$shape getBox]
                $transform apply $rect
                lappend straps [list [$rect xMin] [$rect xMax]]
            }
        }
    }
    set left [$box xMin]
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap strap_left strap_right
        if {$strap_left - $spacing > $left} {
            odb::dbObstruction_create $block $layer $left [$box yMin] [expr {$strap_left - $spacing}] [$box yMax]
        }
        set left [expr {max($left, $strap_right + $spacing)}]
    }
    if {$left < [$box xMax]} {
        odb::dbObstruction_create $block $layer $left [$box yMin] [$box xMax] [$box yMax]
    }
    puts "routing blockages: [$inst getName], [llength $straps] TopMetal1 straps kept open"
}
