source flow/lib/common.tcl
source flow/lib/picture_legend.tcl
set layer $::env(FLOW_PICTURE_LAYER)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
if {$block_name eq "jtr_top"} {
    read_lef $partition_views/jtr_path.lef
}
read_def $build_dir/final.def

# One routing layer with its signal wires and blockages, and the macro outlines for orientation.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false}]
foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$tech_layer getName] [expr {[$tech_layer getName] eq $layer}]]
    }
}
save_picture $build_dir/picture_$layer.png 800 \
    [list $layer [dict get $legend_colours $layer] "cell and macro outline" $legend_outline_colour] $options
