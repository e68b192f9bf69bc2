source flow/lib/common.tcl
open_stage 3_pdn

source flow/top12/trunk.tcl

# Spare cells go round the fixed trunk.
if {[file exists flow/top12/spares.tcl]} {
    source flow/top12/spares.tcl
}

save_stage 3_trunk
