include = ["signoff/jtr_path.limits.toml", "signoff/parts/jtr_path.toml"]
design = "designs/jtr_path.json"

# 133 MHZ GRADE
# The layout of the current release at the 133 MHz grade's clocks. Everything but the modes' clock
# and the design's period is shared with the 146.3 MHz grade (signoff/parts/jtr_path.toml).

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jtr_path_func.sdc"]
vars = { CLK_PERIOD = "7.518" }

[[mode]]
name = "shift"
sdc = ["constraints/jtr_path_shift.sdc"]

