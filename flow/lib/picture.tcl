set block_name $::env(FLOW_BLOCK)
set stage $::env(FLOW_PICTURE_STAGE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {$block_name eq "jtr_top"} {
    read_lef build/jtr_path/views/jtr_path.lef
}
read_def build/$block_name/$stage.def

# Power straps hide the cells, so the supply nets are left out of the picture.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/$block_name/picture.png
