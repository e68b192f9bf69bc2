source flow/lib/common.tcl
source flow/lib/eco_route.tcl
set ::clock_tree_built 1
open_corners 9_route
source [flow_script route.tcl]
set_thread_count 8

# PARASITICS
extract_corners $repair_corners $build_dir/reports/10_eco_start
read_corner_parasitics $repair_corners $build_dir/reports/10_eco_start
timing_summary 10_eco_start $repair_corners

# EDITS
eco_begin
source [flow_script eco.tcl]
eco_finish 10_eco

extract_corners $repair_corners $build_dir/reports/10_eco
read_corner_parasitics $repair_corners $build_dir/reports/10_eco
timing_summary 10_eco $repair_corners
report_utilization 10_eco
