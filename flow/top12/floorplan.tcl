source flow/jtr_top/floorplan.tcl

# PINS OF THE RELEASED TOP
# The pin placer chooses afresh from the new netlist, so every pin is put back on the shape and place
# that the released top gives it. Integration holds those pins.
set pin_table flow/top12/pins.txt
set channel [open $pin_table]
set lines [split [string trim [read $channel]] \n]
close $channel
set microns [expr {double([[ord::get_db_block] getDefUnits])}]
if {![regexp {in DEF units of (\d+) per um$} [lindex $lines 0] -> table_units] || $table_units != $microns} {
    error "floorplan: $pin_table gives no DEF units or others than the design's $microns"
}
set placed 0
foreach line [lrange $lines 1 end] {
    if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer x1 y1 x2 y2 x y]} {
        error "floorplan: line of $pin_table not read: $line"
    }
    set center [list [expr {($x + ($x1 + $x2) / 2.0) / $microns}] [expr {($y + ($y1 + $y2) / 2.0) / $microns}]]
    set size [list [expr {($x2 - $x1) / $microns}] [expr {($y2 - $y1) / $microns}]]
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size -placed_status
    incr placed
}
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: $placed pins in $pin_table, [llength [$block getBTerms]] ports in the design"
}
puts "floorplan: $placed pins placed as in the released top"
