source flow/lib/common.tcl

read_libraries slow
read_verilog $build_dir/synth/$block_name.v
link_design $block_name
read_constraints constraints/${block_name}_func.sdc
source $platform/setRC.tcl

source [flow_script floorplan.tcl]
source flow/lib/check_macros.tcl

save_stage 1_floorplan
