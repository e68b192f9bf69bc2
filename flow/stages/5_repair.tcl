source flow/lib/common.tcl
open_stage 4_gpl
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports

# DESIGN RULES
# Fanout is held to the library's 8, which also gives scan_en its buffer tree.
repair_design {*}$repair_design_args
estimate_parasitics -placement

# SETUP
repair_timing -setup -skip_last_gasp
global_connect

check_constraints
estimate_parasitics -placement
timing_summary 5_repair
save_stage 5_repair
