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

# FAULTS
# The bench's items carry the period that this grade's runs give it.
# The partition's own hazards; the top's configuration also plants the exchange and AXI faults.
[[fault]]
name = "history_collision"
patch = "tests/cases/faults/history_collision.patch"
fails = "bench:run/test=offsets,period_ns=6.835"

[[fault]]
name = "lagging_antenna_slip"
patch = "tests/cases/faults/lagging_antenna_slip.patch"
fails = "bench:run/test=gaps,period_ns=6.835"

[[fault]]
name = "phase_step_per_slot"
patch = "tests/cases/faults/phase_step_per_slot.patch"
fails = "bench:run/test=gaps,period_ns=6.835"
