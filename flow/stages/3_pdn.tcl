source flow/lib/common.tcl
open_stage 2_scan

source flow/$block_name/pdn.tcl
pdngen
source flow/lib/check_supplies.tcl

# Routing blockages come after the grid, which would otherwise stop at them.
if {[file exists flow/$block_name/routing_blockages.tcl]} {
    source flow/$block_name/routing_blockages.tcl
}

save_stage 3_pdn
