source flow/lib/common.tcl
source flow/lib/eco_route.tcl
set ::clock_tree_built 1

# SHIFT MODE
# The stages before repair hold in the function mode alone. In shift the AXI clock's registers take
# clk through their open gate, about 0.1 ns ahead of the mean arrival from which every port budget
# counts, and the AXI outputs missed hold by up to 26 ps.
read_libraries {*}$repair_corners
read_db $build_dir/10_eco.odb
read_constraints constraints/${block_name}_shift.sdc
set_corner_wires $repair_corners
source [flow_script route.tcl]
set_thread_count 8

# PARASITICS
extract_corners $repair_corners $build_dir/reports/11_shift_start
read_corner_parasitics $repair_corners $build_dir/reports/11_shift_start
timing_summary 11_shift_start $repair_corners

# EDITS
eco_begin
repair_timing -hold -hold_margin 0.05
eco_finish 11_shift

extract_corners $repair_corners $build_dir/reports/11_shift
read_corner_parasitics $repair_corners $build_dir/reports/11_shift
timing_summary 11_shift $repair_corners
report_utilization 11_shift
