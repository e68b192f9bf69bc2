set block_name $::env(FLOW_BLOCK)
set layer $::env(FLOW_PICTURE_LAYER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {$block_name eq "jtr_top"} {
    read_lef build/jtr_path/views/jtr_path.lef
}
read_def build/$block_name/final.def

# One routing layer with its signal wires and blockages, and the macro outlines for orientation.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false}]
foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$tech_layer getName] [expr {[$tech_layer getName] eq $layer}]]
    }
}
save_image -width 800 {*}$options build/$block_name/picture_$layer.png
