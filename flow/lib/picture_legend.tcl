# LAYER COLOURS
# Set here rather than left to the viewer, so that the legend can name them. Every cut layer takes
# one colour, and the viewer's outlines of cells and macros are light grey.
set legend_colours {
    Metal1 #4060ff
    Metal2 #ff3020
    Metal3 #20c020
    Metal4 #c8e040
    Metal5 #e0306f
    TopMetal1 #20c0e0
    TopMetal2 #a060ff
}
set legend_via_colour #a0a0a0
set legend_outline_colour #c8c8c8

# PICTURE WITH LEGEND
# The layer names stand in a row below the die, each in its own colour, and a scale bar below them. Labels and rulers need the viewer's window, so the picture is drawn in one that is never
# shown.
proc save_picture {path width entries options} {
    gui::show [list draw_picture $path $width $entries $options] false
}

proc draw_picture {path width entries options} {
    global legend_colours legend_via_colour
    foreach tech_layer [[ord::get_db_tech] getLayers] {
        set name [$tech_layer getName]
        if {[dict exists $legend_colours $name]} {
            gui::set_display_controls Layers/$name color [dict get $legend_colours $name]
        } elseif {[$tech_layer getType] eq "CUT"} {
            gui::set_display_controls Layers/$name color $legend_via_colour
        }
    }

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set left [expr {[$die xMin] / double($dbu)}]
    set bottom [expr {[$die yMin] / double($dbu)}]
    set right [expr {[$die xMax] / double($dbu)}]
    set top [expr {[$die yMax] / double($dbu)}]
    # A pixel is a whole number of database units, or the viewer can draw one pixel short of the width.
    set pixel [expr {int(ceil(1.06 * ($right - $left) * $dbu / $width)) / double($dbu)}]
    set margin [expr {($width * $pixel - ($right - $left)) / 2}]

    # The viewer's 10 point text is about 8 pixels a character.
    set y [expr {$bottom - 18 * $pixel}]
    set x $left
    foreach {legend colour} $entries {
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 10 $legend
        set x [expr {$x + (8 * [string length $legend] + 22) * $pixel}]
    }

    # The scale bar stands in a row of its own, and the ruler prints its length above it without a
    # unit, so the unit stands beside it.
    set room [expr {($right - $left) / 4}]
    set power [expr {10 ** int(floor(log10($room)))}]
    set length $power
    foreach step {2 5} {
        if {$step * $power <= $room} {
            set length [expr {$step * $power}]
        }
    }
    set y [expr {$y - 26 * $pixel}]
    gui::add_ruler $left $y [expr {$left + $length}] $y
    add_label -position [list [expr {$left + $length + 6 * $pixel}] $y] -anchor "left center" -color #ffffff -size 10 um

    set area [list [expr {$left - $margin}] [expr {$y - 8 * $pixel}] [expr {$right + $margin}] [expr {$top + $margin}]]
    save_image -width $width -area $area {*}$options $path
}

# Every routing layer of the tech in its colour, then the vias and outlines.
proc layer_entries {} {
    global legend_colours legend_via_colour legend_outline_colour
    set entries {}
    foreach tech_layer [[ord::get_db_tech] getLayers] {
        set name [$tech_layer getName]
        if {[dict exists $legend_colours $name]} {
            lappend entries $name [dict get $legend_colours $name]
        }
    }
    return [concat $entries [list via $legend_via_colour "cell outline" $legend_outline_colour]]
}
