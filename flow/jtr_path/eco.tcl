# CLOCK TRIM
set ::routed 1
source flow/jtr_path/boundary.tcl

# ECO EDITS
# Slew and load first, then setup and hold, all on the extracted parasitics of the routed layout.
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
