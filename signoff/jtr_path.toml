include = ["signoff/jtr_path.limits.toml", "signoff/parts/jtr_path.toml"]
design = "designs/jtr_path.json"

# 133 MHZ GRADE
# The layout of the current release at the 133 MHz grade's clocks. Everything but the modes' clock,
# the design's period and the faults' bench items is shared with the 146.3 MHz grade (signoff/parts/jtr_path.toml).

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jtr_path_func.sdc"]
vars = { CLK_PERIOD = "7.518" }

[[mode]]
name = "shift"
sdc = ["constraints/jtr_path_shift.sdc"]

# FAULTS
# The partition's own hazards; the top's configuration also plants the exchange and AXI faults.
[[fault]]
name = "history_collision"
patch = "tests/cases/faults/history_collision.patch"
fails = "bench:run/test=offsets"

[[fault]]
name = "lagging_antenna_slip"
patch = "tests/cases/faults/lagging_antenna_slip.patch"
fails = "bench:run/test=gaps"

[[fault]]
name = "phase_step_per_slot"
patch = "tests/cases/faults/phase_step_per_slot.patch"
fails = "bench:run/test=gaps"
