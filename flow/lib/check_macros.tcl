# MACRO LEGALITY
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[$inst isBlock] ? $inst : [continue]} }]
set faults {}

foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
        lappend faults "$name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro || [string compare [$other getName] $name] < 0} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}

foreach fault $faults {
    puts "macro fault: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] illegal macro placements"
}
puts "macros: [llength $macros] placed legally"
