include = ["signoff/jtr_top.limits.toml", "signoff/parts/jtr_top.toml"]
design = "designs/jtr_top.json"

# 133 MHZ GRADE
# The layout of the current release at the 133 MHz grade's clocks. Everything but the modes' clock
# and the design's period is shared with the 146.3 MHz grade (signoff/parts/jtr_top.toml).

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jtr_top_func.sdc"]
vars = { CLK_PERIOD = "7.518" }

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
report = "build/signoff/jtr_path/report.json"
