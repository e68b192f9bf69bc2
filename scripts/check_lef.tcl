set tech_lef $::env(LEF_TECH)
set kit_lefs $::env(LEF_KIT)
set abstract $::env(LEF_ABSTRACT)
set routed_def $::env(LEF_ROUTED)
set report_path $::env(LEF_REPORT)
set macro_name [expr {[info exists ::env(LEF_MACRO)] ? $::env(LEF_MACRO) : "jtr_path"}]

# OPENINGS
# The partition's abstract keeps TopMetal1 unobstructed, so that the top can route between the
# partition's supply straps, which it holds as the VDD and VSS pins. The top's abstract keeps
# TopMetal2 so, where the chip may route between the top's supply straps. Every other layer that
# the block uses must be obstructed over the whole outline. The supply straps are those of the
# opening.
switch -- $macro_name {
    jtr_path {
        set openings {TopMetal1}
        set routed_block "routed partition"
    }
    jtr_top {
        set openings {TopMetal2}
        set routed_block "routed top"
    }
    default {
        error "check-lef: no openings are known for $macro_name"
    }
}
set strap_layer [lindex $openings 0]

foreach path [list $tech_lef {*}$kit_lefs $abstract $routed_def] {
    if {![file isfile $path] || [file size $path] == 0} {
        error "check-lef: $path is missing or empty"
    }
}
file delete $report_path

set lines {}
set failures 0
proc note {text} {
    global lines
    lappend lines $text
    puts $text
}
proc fail {text} {
    global failures
    incr failures
    note "FAIL $text"
}

proc finish {} {
    global failures lines report_path
    if {$failures} {
        note "check-lef: FAIL, $failures mismatches"
    } else {
        note "check-lef: PASS"
    }
    set channel [open $report_path w]
    puts $channel [join $lines \n]
    close $channel
    exit [expr {$failures ? 1 : 0}]
}

proc um {dbu} {
    format %.3f [expr {$dbu / 1000.0}]
}
proc shape_text {shape} {
    lassign $shape layer x1 y1 x2 y2
    return "$layer [um $x1] [um $y1] [um $x2] [um $y2]"
}

# TEXT OF THE ABSTRACT
# Every line must be one that is understood here, so that nothing in the file goes unchecked.
set channel [open $abstract]
set text [read $channel]
close $channel

set state top
set number 0
set units 0
set macro ""
set class ""
set size {}
set text_pins {}
set text_obstructions {}
set antenna_lines 0
set obstruction_layer ""
foreach line [split [string trimright $text \n] \n] {
    incr number
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -regexp -matchvar match -- "$state $line" {
        {^top VERSION \S+ ;$} - {^top (BUSBITCHARS|DIVIDERCHAR) "\S+" ;$} {}
        {^top UNITS$} { set state units }
        {^units DATABASE MICRONS (\d+) ;$} { set units [lindex $match 1] }
        {^units END UNITS$} { set state top }
        {^top MACRO (\S+)$} {
            set macro [lindex $match 1]
            set state macro
        }
        {^macro CLASS ([A-Z ]+) ;$} { set class [lindex $match 1] }
        {^macro FOREIGN \S+ 0 0 ;$} - {^macro ORIGIN 0 0 ;$} - {^macro SYMMETRY [A-Z0-9 ]+ ;$} {}
        {^macro SIZE (-?[0-9.]+) BY (-?[0-9.]+) ;$} {
            set size [lmap value [lrange $match 1 2] { expr {round($value * $units)} }]
        }
        {^macro PIN (\S+)$} {
            set pin [lindex $match 1]
            dict set text_pins $pin {direction "" use "" shapes {}}
            set state pin
        }
        {^pin DIRECTION ([A-Z]+) ;$} { dict set text_pins $pin direction [lindex $match 1] }
        {^pin USE ([A-Z]+) ;$} { dict set text_pins $pin use [lindex $match 1] }
        {^pin ANTENNA[A-Z]+ (-?[0-9.]+|OXIDE\d)( LAYER \S+)? ;$} { incr antenna_lines }
        {^pin PORT$} {
            set port_layer ""
            set state port
        }
        {^port LAYER (\S+) ;$} { set port_layer [lindex $match 1] }
        {^port RECT (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;$} {
            if {$port_layer eq ""} {
                fail "abstract line $number: RECT before any LAYER in pin $pin"
            }
            lassign [lmap value [lrange $match 1 4] { expr {round($value * $units)} }] x1 y1 x2 y2
            dict with text_pins $pin {
                lappend shapes [list $port_layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
            }
        }
        {^port END$} { set state pin }
        {^pin END (\S+)$} {
            if {[lindex $match 1] ne $pin} {
                fail "abstract line $number: END [lindex $match 1] closes pin $pin"
            }
            set state macro
        }
        {^macro OBS$} {
            set obstruction_layer ""
            set state obs
        }
        {^obs LAYER (\S+) ;$} { set obstruction_layer [lindex $match 1] }
        {^obs RECT (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;$} {
            if {$obstruction_layer eq ""} {
                fail "abstract line $number: obstruction RECT before any LAYER"
            }
            lassign [lmap value [lrange $match 1 4] { expr {round($value * $units)} }] x1 y1 x2 y2
            dict lappend text_obstructions $obstruction_layer [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
        }
        {^obs END$} { set state macro }
        {^macro END (\S+)$} {
            if {[lindex $match 1] ne $macro} {
                fail "abstract line $number: END [lindex $match 1] closes macro $macro"
            }
            set state closed
        }
        {^closed END LIBRARY$} { set state library }
        default {
            fail "abstract line $number: unparsed: $line"
        }
    }
}

# SECTIONS
if {$state ne "library"} {
    fail "abstract: ends in state $state, without END LIBRARY"
}
if {$units != 1000} {
    fail "abstract: DATABASE MICRONS is '$units', 1000 expected (the technology and the DEF use 1000)"
}
if {$macro ne $macro_name} {
    fail "abstract: macro '$macro', $macro_name expected"
}
if {$class eq "" || [llength $size] != 2} {
    fail "abstract: no CLASS or SIZE"
}
if {[dict size $text_pins] == 0} {
    fail "abstract: no PIN"
}
if {[dict size $text_obstructions] == 0} {
    fail "abstract: no OBS section, or one without rectangles"
}
dict for {pin fields} $text_pins {
    if {[dict get $fields direction] eq "" || [dict get $fields use] eq "" || [llength [dict get $fields shapes]] == 0} {
        fail "pin $pin: the abstract gives no DIRECTION, USE or shape"
    }
}
note "abstract $abstract: $number lines read, [dict size $text_pins] pins, $antenna_lines antenna lines (read, not compared)"

# ABSTRACT THROUGH THE READER
# The technology and the abstract alone, as the top reads them.
read_lef $tech_lef
if {[catch { read_lef $abstract } message]} {
    fail "reader: $message"
    finish
}
set db [ord::get_db]
set master [$db findMaster $macro_name]
if {$master eq "NULL"} {
    error "check-lef: reading $abstract gave no macro $macro_name"
}

set abstract_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set abstract_pins [$mterm getName] [dict create direction [$mterm getIoType] use [$mterm getSigType] shapes [lsort $shapes]]
}
set abstract_obstructions {}
foreach box [$master getObstructions] {
    dict lappend abstract_obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The reader must have taken what the text holds, and nothing else.
if {[$master getType] ne $class || [list [$master getWidth] [$master getHeight]] ne $size} {
    fail "reader: macro [$master getType] [$master getWidth] x [$master getHeight], the text says $class $size"
}
if {[lsort [dict keys $abstract_pins]] ne [lsort [dict keys $text_pins]]} {
    fail "reader: [dict size $abstract_pins] pins read, [dict size $text_pins] in the text"
}
dict for {pin fields} $text_pins {
    if {![dict exists $abstract_pins $pin]} continue
    dict set fields shapes [lsort [dict get $fields shapes]]
    if {$fields ne [dict get $abstract_pins $pin]} {
        fail "reader: pin $pin reads otherwise than the text says"
    }
}
foreach layer [lsort -unique [concat [dict keys $abstract_obstructions] [dict keys $text_obstructions]]] {
    set read_boxes [expr {[dict exists $abstract_obstructions $layer] ? [lsort [dict get $abstract_obstructions $layer]] : {}}]
    set text_boxes [expr {[dict exists $text_obstructions $layer] ? [lsort [dict get $text_obstructions $layer]] : {}}]
    if {$read_boxes ne $text_boxes} {
        fail "reader: obstruction on $layer reads as [llength $read_boxes] rectangles, the text has [llength $text_boxes]"
    }
}

# ROUTED PARTITION
foreach lef $kit_lefs {
    read_lef $lef
}
read_def $routed_def
set block [ord::get_db_block]
if {[$block getName] ne $macro_name} {
    error "check-lef: $routed_def holds [$block getName], not $macro_name"
}
if {[[$db getTech] getDbUnitsPerMicron] != 1000 || [$block getDefUnits] != 1000} {
    error "check-lef: the technology and $routed_def must both count 1000 units to the micron"
}
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set outline [list 0 0 [expr {[$die xMax] - $die_x}] [expr {[$die yMax] - $die_y}]]
proc relative {box} {
    global die_x die_y
    list [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]
}

# OUTLINE AND CLASS
if {[list [$master getWidth] [$master getHeight]] ne [lrange $outline 2 3]} {
    fail "size: abstract [um [$master getWidth]] x [um [$master getHeight]] um, routed outline [um [lindex $outline 2]] x [um [lindex $outline 3]] um"
}
if {[$master getType] ne "BLOCK"} {
    fail "class: abstract [$master getType], BLOCK expected"
}
note "macro $macro_name CLASS [$master getType], [um [$master getWidth]] x [um [$master getHeight]] um, routed outline [um [lindex $outline 2]] x [um [lindex $outline 3]] um"

# PINS
set routed_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[relative $box]]
        }
    }
    dict set routed_pins [$bterm getName] [dict create direction [$bterm getIoType] use [$bterm getSigType] shapes [lsort $shapes]]
}
set pin_failures $failures
dict for {pin fields} $routed_pins {
    if {![dict exists $abstract_pins $pin]} {
        fail "pin $pin: in the $routed_block, missing from the abstract"
        continue
    }
    set abstract_fields [dict get $abstract_pins $pin]
    foreach key {direction use} {
        if {[dict get $fields $key] ne [dict get $abstract_fields $key]} {
            fail "pin $pin: $key [dict get $abstract_fields $key] in the abstract, [dict get $fields $key] routed"
        }
    }
    set routed_shapes [dict get $fields shapes]
    set abstract_shapes [dict get $abstract_fields shapes]
    if {$routed_shapes ne $abstract_shapes} {
        set only_abstract [lmap shape $abstract_shapes { expr {$shape in $routed_shapes ? [continue] : [shape_text $shape]} }]
        set only_routed [lmap shape $routed_shapes { expr {$shape in $abstract_shapes ? [continue] : [shape_text $shape]} }]
        fail "pin $pin: shapes differ, abstract only {[join $only_abstract {, }]}, routed only {[join $only_routed {, }]}"
    }
}
dict for {pin fields} $abstract_pins {
    if {![dict exists $routed_pins $pin]} {
        fail "pin $pin: in the abstract, not in the $routed_block"
    }
}
set pin_layers {}
dict for {pin fields} $abstract_pins {
    foreach shape [dict get $fields shapes] {
        dict set pin_layers [lindex $shape 0] 1
    }
}
set uses {}
dict for {pin fields} $routed_pins {
    dict incr uses [string tolower [dict get $fields use]]
}
note "pins: [dict size $routed_pins] routed, [dict size $abstract_pins] in the abstract ([join [lmap {use count} $uses { list $count $use }] {, }]) on [join [lsort [dict keys $pin_layers]] {, }]: [expr {$failures == $pin_failures ? "direction, use, layers and shapes match" : "[expr {$failures - $pin_failures}] mismatches"}]"

# SUPPLY STRAPS
# Each routed stripe of a supply net on the opening must stand as one rectangle of that net's pin.
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || ![dict exists $abstract_pins $supply]} {
        fail "supply $supply: no routed net or no pin in the abstract"
        continue
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
            lappend straps [list $strap_layer {*}[relative $box]]
        }
    }
    set pin_shapes [dict get $abstract_pins $supply shapes]
    set missing [lmap strap $straps { expr {$strap in $pin_shapes ? [continue] : [shape_text $strap]} }]
    if {[llength $straps] == 0} {
        fail "supply $supply: no $strap_layer strap in the $routed_block"
    } elseif {[llength $missing]} {
        fail "supply $supply: [llength $missing] of [llength $straps] routed $strap_layer straps not in the abstract's pin, first {[lindex $missing 0]}"
    } else {
        set widths [lsort -unique [lmap strap $straps { um [expr {min([lindex $strap 3] - [lindex $strap 1], [lindex $strap 4] - [lindex $strap 2])}] }]]
        note "supply $supply: [llength $straps] routed $strap_layer straps, [join $widths {, }] um wide, each one a rectangle of the pin"
    }
}

# LAYERS IN USE
# Shapes of nets, supply wiring and placed cells, by layer, with the shapes on the openings kept whole.
set layer_sources {}
set layer_shapes {}
set layer_extent {}
set open_shapes {}
proc use_layer {layer source box net} {
    global layer_sources layer_shapes layer_extent open_shapes openings
    set name [$layer getName]
    dict set layer_sources $name $source 1
    dict incr layer_shapes $name
    set rect [relative $box]
    if {[dict exists $layer_extent $name]} {
        lassign [dict get $layer_extent $name] x1 y1 x2 y2
        set rect [list [expr {min($x1, [lindex $rect 0])}] [expr {min($y1, [lindex $rect 1])}] [expr {max($x2, [lindex $rect 2])}] [expr {max($y2, [lindex $rect 3])}]]
    }
    dict set layer_extent $name $rect
    if {$name in $openings} {
        lappend open_shapes [list $name $net $source [relative $box]]
    }
}
proc via_layers {via} {
    list [$via getBottomLayer] [$via getTopLayer]
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set layers [expr {[$shape isVia] ? [via_layers [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]] : [list [$shape getTechLayer]]}]
            foreach layer $layers {
                use_layer $layer "signal wires" [$shape getBox] [$net getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layers [expr {[$box isVia] ? [via_layers [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]] : [list [$box getTechLayer]]}]
            foreach layer $layers {
                use_layer $layer "supply wires" $box [$net getName]
            }
        }
    }
}

# A cell's shapes are taken at its outline, which holds them.
set master_layers {}
foreach inst [$block getInsts] {
    set cell_master [$inst getMaster]
    set name [$cell_master getName]
    if {![dict exists $master_layers $name]} {
        set found {}
        foreach mterm [$cell_master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} {
                        dict set found [$box getTechLayer] 1
                    }
                }
            }
        }
        foreach box [$cell_master getObstructions] {
            if {[$box getTechLayer] ne "NULL"} {
                dict set found [$box getTechLayer] 1
            }
        }
        dict set master_layers $name [dict keys $found]
    }
    set source [expr {[$cell_master isBlock] ? "macros" : "cells"}]
    foreach layer [dict get $master_layers $name] {
        use_layer $layer $source [$inst getBBox] [$inst getName]
    }
}

# Area of the outline that a set of rectangles covers, by strips between their x edges.
proc covered_area {rects outline} {
    lassign $outline ox1 oy1 ox2 oy2
    set clipped {}
    set edges [list $ox1 $ox2]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set x1 [expr {max($x1, $ox1)}]
        set y1 [expr {max($y1, $oy1)}]
        set x2 [expr {min($x2, $ox2)}]
        set y2 [expr {min($y2, $oy2)}]
        if {$x1 < $x2 && $y1 < $y2} {
            lappend clipped [list $x1 $y1 $x2 $y2]
            lappend edges $x1 $x2
        }
    }
    set edges [lsort -integer -unique $edges]
    set area 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [lsort -integer -index 0 [lmap rect $clipped {
            expr {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right ? [list [lindex $rect 1] [lindex $rect 3]] : [continue]}
        }]]
        set reach -1
        set length 0
        foreach span $spans {
            lassign $span low high
            set low [expr {max($low, $reach)}]
            if {$high > $low} {
                incr length [expr {$high - $low}]
                set reach $high
            }
        }
        set area [expr {$area + wide($right - $left) * $length}]
    }
    return $area
}

proc contains {outer inner} {
    lassign $outer x1 y1 x2 y2
    lassign $inner a1 b1 a2 b2
    expr {$a1 >= $x1 && $b1 >= $y1 && $a2 <= $x2 && $b2 <= $y2}
}

# OBSTRUCTIONS BY LAYER
set outline_area [expr {wide([lindex $outline 2]) * [lindex $outline 3]}]
set exposed {}
note [format "%-10s %-60s %s" layer $routed_block abstract]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set rects [expr {[dict exists $abstract_obstructions $name] ? [dict get $abstract_obstructions $name] : {}}]
    set covered [covered_area $rects $outline]
    set share [expr {100.0 * $covered / $outline_area}]
    set used [dict exists $layer_shapes $name]
    if {$used} {
        set routed "[join [lsort [dict keys [dict get $layer_sources $name]]] {, }] ([dict get $layer_shapes $name] shapes)"
        if {![contains $outline [dict get $layer_extent $name]]} {
            fail "layer $name: routed shapes reach beyond the outline"
        }
    } else {
        set routed nothing
    }
    set pins [expr {[dict exists $pin_layers $name] ? ", pins" : ""}]
    if {$covered == $outline_area} {
        set held "obstructed over the whole outline$pins"
    } elseif {$covered == 0} {
        set held "open$pins"
    } else {
        set held [format "obstructed over %.2f%% of the outline%s" $share $pins]
    }
    note [format "%-10s %-60s %s" $name $routed $held]

    if {$name in $openings} {
        if {$covered > 0} {
            fail "layer $name: listed here as an opening, but the abstract obstructs [format %.2f $share]% of the outline"
        }
        if {!$used} {
            fail "layer $name: listed here as an opening, but the $routed_block has nothing on it"
        }
        lappend exposed "$name (pins only)"
    } elseif {$used && $covered < $outline_area} {
        fail "layer $name: used by the $routed_block, obstructed over [format %.2f $share]% of the outline"
    } elseif {!$used && $covered > 0} {
        fail "layer $name: obstructed, but the $routed_block has nothing on it"
    } elseif {!$used} {
        lappend exposed "$name (unused)"
    }
}

# OPENINGS
# What the block has on an open layer must lie inside a pin of its own net.
set stray {}
foreach item $open_shapes {
    lassign $item layer net source rect
    set inside 0
    if {[dict exists $abstract_pins $net]} {
        foreach pin_shape [dict get $abstract_pins $net shapes] {
            if {[lindex $pin_shape 0] eq $layer && [contains [lrange $pin_shape 1 4] $rect]} {
                set inside 1
                break
            }
        }
    }
    if {!$inside} {
        dict lappend stray "$layer $net ($source)" $rect
    }
}
dict for {key rects} $stray {
    fail "layer [lindex $key 0]: [llength $rects] shapes of [lrange $key 1 end] lie outside the abstract's pins, first at [join [lmap value [lindex $rects 0] { um $value }] { }]"
}
if {[dict size $stray] == 0} {
    note "openings: [llength $open_shapes] routed shapes on [join $openings {, }], each inside a pin of its own net"
}
note "exposed layers: [join $exposed {, }]"

finish
