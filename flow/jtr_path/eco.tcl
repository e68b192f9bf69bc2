# CLOCK TRIM
set ::routed 1
source flow/jtr_path/boundary.tcl

# PORT BUDGETS
# The trim moves the registers' mean clock arrival, from which the port budgets count, so they are read
# again. The reference register may still differ from the one that a reading without parasitics picks,
# which moved a port path's budget by 0.08 ns, so setup keeps 0.05 ns in hand.
read_constraints constraints/${block_name}_func.sdc

# ECO EDITS
# Slew and load first, then setup and hold, all on the extracted parasitics of the routed layout.
repair_design
repair_timing -setup -setup_margin 0.05

# REPEATERS ON FAILING PATHS
# Setup repair can leave a port path whose repeater drives the route to the pin at strength 1 (xo_iq,
# 0.085 pF), and took no step on it. The buffers and inverters of a path that still fails the margin
# are tried at the stronger sizes of their family, in path order, until the path meets the margin; a
# size stands only where it gains more than 5 ps over the smaller one.
proc path_slack {endpoint} {
    get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack
}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
        if {[path_slack $endpoint] >= 0.05} break
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [get_property $cell ref_name] -> family strength]} continue
        set best [list [path_slack $endpoint] ${family}_$strength]
        foreach larger {2 4 8} {
            if {$larger <= $strength} continue
            replace_cell $cell ${family}_$larger
            set slack [path_slack $endpoint]
            if {$slack > [lindex $best 0] + 0.005} {
                set best [list $slack ${family}_$larger]
            }
        }
        replace_cell $cell [lindex $best 1]
        if {[lindex $best 1] ne "${family}_$strength"} {
            puts [format "eco: %s %s to %s, %s at %.3f ns" [get_full_name $cell] ${family}_$strength [lindex $best 1] \
                [get_full_name $endpoint] [lindex $best 0]]
        }
    }
}
repair_timing -hold -hold_margin 0.05
