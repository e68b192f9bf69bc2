# CLOCK TRIM
set ::routed 1
source flow/jtr_path/boundary.tcl

# PORT BUDGETS
# The trim moves the registers' mean clock arrival, from which the port budgets count, so they are read
# again. The reference register may still differ from the one that a reading without parasitics picks,
# which moved a port path's budget by 0.08 ns, so setup keeps 0.05 ns in hand.
read_constraints constraints/${block_name}_func.sdc

# ECO EDITS
# Slew and load first, then setup and hold, all on the extracted parasitics of the routed layout.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
