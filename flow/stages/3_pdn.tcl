source flow/lib/common.tcl
open_stage 2_scan

source [flow_script pdn.tcl]
pdngen
source flow/lib/check_supplies.tcl

# Routing blockages come after the grid, which would otherwise stop at them.
if {[file exists [flow_script routing_blockages.tcl]]} {
    source [flow_script routing_blockages.tcl]
}

save_stage 3_pdn
