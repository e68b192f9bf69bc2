source flow/lib/common.tcl
set build_dir $::env(ECO_BUILD)
set ::clock_tree_built 1
read_libraries {*}$repair_corners
read_db $build_dir/repair.odb
read_constraints constraints/${block_name}_func.sdc

# LAYOUT AND NETLIST
# Written before extraction, which drops the router's patches; fill cells stay out of the netlist.
save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v

# PARASITICS
extract_corners {slow typ fast} $build_dir/final
read_corner_parasitics $repair_corners $build_dir/final
check_constraints
timing_summary final $repair_corners
report_utilization final
