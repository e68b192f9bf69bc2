source flow/lib/common.tcl
open_stage 3_pdn

source flow/jtr_top/trunk.tcl

save_stage 3_trunk
