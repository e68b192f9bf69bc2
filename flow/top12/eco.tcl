# REPAIR ON THE ROUTED LAYOUT
# The trunk and the trees below its taps met their skew at the clock stage, so the clock is left as
# routed. Slew and load first, then setup and hold, on extracted parasitics.
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
