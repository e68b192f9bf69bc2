include = ["signoff/jtr_path_146.limits.toml", "signoff/parts/jtr_path.toml"]
design = "designs/jtr_path_146.json"

# 146.3 MHZ GRADE
# The layout of the current release at its own clocks, which the constraints give when no period is named.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jtr_path_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtr_path_shift.sdc"]

