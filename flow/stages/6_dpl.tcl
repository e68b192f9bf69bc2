source flow/lib/common.tcl
open_stage 5_repair

if {[file exists [flow_script antennas.tcl]]} {
    source [flow_script antennas.tcl]
}
detailed_placement
check_placement -verbose
source flow/lib/check_macros.tcl
source flow/lib/check_supplies.tcl

estimate_parasitics -placement
timing_summary 6_dpl
report_utilization 6_dpl
save_stage 6_dpl
