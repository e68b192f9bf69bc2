source flow/lib/common.tcl
open_corners 6_dpl
estimate_parasitics -placement

source [flow_script clock.tcl]

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints constraints/${block_name}_func.sdc
estimate_parasitics -placement
timing_summary 7_cts_tree $repair_corners

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

check_constraints
estimate_parasitics -placement
timing_summary 7_cts $repair_corners
report_utilization 7_cts
save_stage 7_cts
