source flow/lib/common.tcl
source flow/lib/picture_legend.tcl
set stage $::env(FLOW_PICTURE_STAGE)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
if {$block_name eq "jtr_top"} {
    read_lef $partition_views/jtr_path.lef
}
read_def $build_dir/$stage.def

# Power straps hide the cells, so the supply nets are left out of the picture.
save_picture $build_dir/picture.png 800 [layer_entries] \
    [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
