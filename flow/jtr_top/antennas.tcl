# ANTENNA DIODES
# The partitions' abstract carries no antenna areas, so a diode sits beside each partition input
# and beside each gate that a partition drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net box} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode antenna_diode_$diodes]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr diodes
}

foreach path [$block getInsts] {
    if {[[$path getMaster] getName] ne "jtr_path"} continue
    foreach iterm [$path getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isInputSignal]} {
            add_diode $net [$iterm getBBox]
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$path getMaster]} {
                add_diode $net [[$load getInst] getBBox]
            }
        }
    }
}
global_connect
puts "antennas: $diodes diodes beside partition pins and the gates they drive"
