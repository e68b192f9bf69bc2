source flow/lib/common.tcl
open_stage 3_pdn

source flow/jtr_top/trunk.tcl

# Spare cells go round the fixed trunk.
source flow/jtr_top/loops.tcl
source flow/jtr_top/spares.tcl

save_stage 3_trunk
