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

# FAULTS
# The bench's items carry the period that this grade's runs give it.
[[fault]]
name = "exchange_crossed"
patch = "tests/cases/faults/exchange_crossed.patch"
fails = "bench:run/test=workload,period_ns=6.835"

[[fault]]
name = "axi_phase_parity"
patch = "tests/cases/faults/axi_phase_parity.patch"
fails = "bench:run/test=axi,period_ns=6.835"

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

[[fault]]
name = "integral_swapped"
patch = "tests/cases/faults/integral_swapped.patch"
fails = "bench:run/test=integral,then=hold,period_ns=6.835"

[[fault]]
name = "integral_stale"
patch = "tests/cases/faults/integral_stale.patch"
fails = "bench:run/test=integral,then=hold,period_ns=6.835"

# CTRL.HOLD
[[fault]]
name = "hold_one_antenna"
patch = "tests/cases/faults/hold_one_antenna.patch"
fails = "bench:run/test=integral,then=hold,period_ns=6.835"

[[fault]]
name = "hold_wrong_bit"
patch = "tests/cases/faults/hold_wrong_bit.patch"
fails = "bench:run/test=integral,then=hold,period_ns=6.835"

# ANTENNAS ON ONE SYMBOL
[[fault]]
name = "antennas_not_joined"
patch = "tests/cases/faults/antennas_not_joined.patch"
fails = "bench:run/test=skip,then=drift,period_ns=6.835"

# LOCKED STREAMS
[[fault]]
name = "lock_flags_ignored"
patch = "tests/cases/faults/lock_flags_ignored.patch"
fails = "bench:run/test=offsets,period_ns=6.835"
