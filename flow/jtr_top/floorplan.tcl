set block [ord::get_db_block]
set partition [[ord::get_db] findMaster jtr_path]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

# DIE AND ROWS
# The height follows from the partition column; the width is rounded to whole sites.
lassign $core_margin margin_y margin_x
set die_height [expr {4 * $partition_height + 3 * $channel + 2 * $edge_margin}]
set die_width [expr {round($aspect_ratio * $die_height / 0.48) * 0.48}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/lib/tracks.tcl
lassign $core_area core_llx core_lly core_urx core_ury

# PARTITIONS
# u_path0 to u_path3 from north to south, in order of their names.
set paths [lsort -dictionary [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $partition ? [$inst getName] : [continue]} }]]
if {[llength $paths] != 4} {
    error "floorplan: [llength $paths] partitions found, 4 expected"
}
set partition_east [expr {$edge_margin + $partition_width}]
set row_bottoms {}
for {set index 0} {$index < 4} {incr index} {
    set bottom [expr {$die_height - $edge_margin - ($index + 1) * $partition_height - $index * $channel}]
    lappend row_bottoms $bottom
    place_macro -macro_name [lindex $paths $index] -location [list $edge_margin $bottom] \
        -orientation [lindex $partition_orients $index] -exact
}

# DELAY-LINE SRAMS
# Unrotated, east of the spine, each at its partition's height with its pins facing the row's logic.
set delay_lines [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_cell ? [$inst getName] : [continue]} }]]
if {[llength $delay_lines] != 4} {
    error "floorplan: [llength $delay_lines] delay-line SRAMs found, 4 expected"
}
set sram [[ord::get_db] findMaster $sram_cell]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set sram_x [expr {floor(($core_urx - $sram_east_gap - $sram_width) / 0.48) * 0.48}]
for {set index 0} {$index < 4} {incr index} {
    set bottom [lindex $row_bottoms $index]
    set orient [lindex $sram_orients $index]
    set y [expr {$orient eq "MX" ? $bottom : $bottom + $partition_height - $sram_height}]
    place_macro -macro_name [lindex $delay_lines $index] -location [list $sram_x $y] -orientation $orient -exact
}

foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# CHANNELS
# The west margin and the channels between partitions stay plain: the placer keeps out, and
# only the antenna diodes beside partition pins are legalized there.
source flow/lib/blockages.tcl
placement_blockage $core_llx $core_lly [expr {$edge_margin - [lindex $macro_halo 0]}] $core_ury
placement_blockage $core_llx $core_lly $partition_east $edge_margin
placement_blockage $core_llx [expr {$die_height - $edge_margin}] $partition_east $core_ury
for {set index 0} {$index < 3} {incr index} {
    set top [lindex $row_bottoms $index]
    placement_blockage $core_llx [expr {$top - $channel}] $partition_east $top
}
foreach name $delay_lines {
    delay_cell_room [$block findInst $name] [lindex $macro_halo 1] $delay_cell_depth
}

# PINS
# Each antenna enters beside its own partition's samples, and each stream leaves at its partition's height.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

for {set index 0} {$index < 4} {incr index} {
    set path [$block findInst [lindex $paths $index]]
    set sample_pins [lmap iterm [$path getITerms] { expr {[string match ant_iq* [[$iterm getMTerm] getName]] ? [$iterm getBBox] : [continue]} }]
    set bottom [lindex $row_bottoms $index]
    set low [expr {max($bottom, [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $sample_pins { $box yMin }]]] - $west_pin_spread)}]
    set high [expr {min($bottom + $partition_height, [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $sample_pins { $box yMax }]]] + $west_pin_spread)}]
    set_io_pin_constraint -pin_names [port_names [list ant${index}_*]] -region left:$low-$high
    set_io_pin_constraint -pin_names [port_names [list str${index}_*]] \
        -region right:$bottom-[expr {$bottom + $partition_height}]
}
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:[expr {$partition_east + 20}]-[expr {$core_urx - 20}]
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:[expr {$partition_east + 20}]-[expr {$core_urx - 20}]
place_pins -hor_layers $west_layers -ver_layers $north_layers -min_distance 2 -min_distance_in_tracks

# PINS OF THE RELEASED TOP
# The pin placer chooses afresh from the new netlist, so every pin is put back on the shape and place
# that the released top gives it. Integration holds those pins.
set pin_table flow/jtr_top/pins.txt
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
