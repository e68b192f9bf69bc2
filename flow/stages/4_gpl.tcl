source flow/lib/common.tcl
source flow/lib/scan_chains.tcl
open_stage 3_pdn

report_utilization 4_gpl_start
source [flow_script placement.tcl]
global_placement -timing_driven -density $placement_density

source [flow_script scan.tcl]
global_connect
global_placement -incremental -density $placement_density

# Spare clusters go round the placed registers, where a level plans them. Detailed placement moves
# the cells beneath them aside.
if {[file exists flow/$block_name/spares.tcl]} {
    source flow/$block_name/loops.tcl
    source flow/$block_name/spares.tcl
}

check_constraints
estimate_parasitics -placement
timing_summary 4_gpl
save_stage 4_gpl
