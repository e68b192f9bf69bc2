source flow/lib/common.tcl

# The timing view of each corner is written in a session of its own, since with several corners
# loaded every view takes the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $build_dir/6_dpl.odb
set ::writing_views 1
read_constraints constraints/${block_name}_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set views $build_dir/views
file mkdir $views
write_timing_model -library_name ${block_name}_$corner $views/${block_name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
}
