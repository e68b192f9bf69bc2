source flow/jtr_top/floorplan.tcl

# PINS OF THE RELEASED TOP
# The pin placer chooses afresh from the new netlist, so every pin is put back on the shape and place
# that the released top's floorplan gives it. Integration holds those pins.
set released_floorplan build/jtr_top/1_floorplan.def
set channel [open $released_floorplan]
set text [read $channel]
close $channel
set pins_section [lindex [regexp -inline {\nPINS \d+ ;\n(.*?)\nEND PINS} $text] 1]
set microns [expr {double([[ord::get_db_block] getDefUnits])}]
set placed 0
foreach entry [split [string map {" ;\n" "\x01"} $pins_section] \x01] {
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N} \
            $entry -> name layer x1 y1 x2 y2 x y]} {
        error "floorplan: pin entry of $released_floorplan not read: [string range [string trim $entry] 0 80]"
    }
    set center [list [expr {($x + ($x1 + $x2) / 2.0) / $microns}] [expr {($y + ($y1 + $y2) / 2.0) / $microns}]]
    set size [list [expr {($x2 - $x1) / $microns}] [expr {($y2 - $y1) / $microns}]]
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size -placed_status
    incr placed
}
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: $placed pins in $released_floorplan, [llength [$block getBTerms]] ports in the design"
}
puts "floorplan: $placed pins placed as in the released top"
