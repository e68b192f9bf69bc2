source flow/lib/common.tcl
open_stage 2_scan

source flow/$block_name/pdn.tcl
pdngen
source flow/lib/check_supplies.tcl

save_stage 3_pdn
