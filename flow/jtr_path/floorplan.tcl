# DIE AND ROWS
lassign $core_margin margin_y margin_x
set core_width [expr {$core_sites * 0.48}]
set core_height [expr {$core_rows * 3.78}]
set die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/lib/tracks.tcl

set block [ord::get_db_block]
lassign $core_area core_llx core_lly core_urx core_ury

# HISTORY SRAM
# South-west corner, flush with the core's edges, pins facing north.
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_cell ? $inst : [continue]} }]
if {[llength $srams] != 1} {
    error "floorplan: [llength $srams] history SRAMs found, 1 expected"
}
set sram [lindex $srams 0]
place_macro -macro_name [$sram getName] -location [list $core_llx $core_lly] -orientation $sram_orient -exact
$sram setPlacementStatus FIRM
cut_rows -halo_width_x [lindex $sram_halo 0] -halo_width_y [lindex $sram_halo 1]
source flow/lib/blockages.tcl
delay_cell_room $sram [lindex $sram_halo 1] $delay_cell_depth

# PINS
# Samples enter on the west edge above the SRAM; every other pin is on the east edge.
set sram_top [ord::dbu_to_microns [[$sram getBBox] yMax]]
set west_from [expr {$sram_top + [lindex $sram_halo 1]}]
set west {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact [lmap pattern $west_pins {string match $pattern $name}] 1] >= 0} {
        lappend west $name
    } else {
        lappend east $name
    }
}
set_io_pin_constraint -pin_names $west -region left:$west_from-$core_ury
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $pin_layers -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
