include = ["signoff/jtr_top_146.limits.toml", "signoff/parts/jtr_top.toml"]
design = "designs/jtr_top_146.json"

# 146.3 MHZ GRADE
# The layout of the current release at its own clocks, which the constraints give when no period is named.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jtr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtr_top_shift.sdc"]

# PARTITION
# The partition's run at the same grade.
[[macro]]
name = "jtr_path"
lef = "build/jtr_path/views/jtr_path.lef"
gds = "build/jtr_path/final.gds"
lib = { slow = "build/jtr_path/views/jtr_path_slow.lib", typical = "build/jtr_path/views/jtr_path_typ.lib", fast = "build/jtr_path/views/jtr_path_fast.lib" }
report = "build/signoff/jtr_path_146/report.json"
