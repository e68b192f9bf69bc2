include = ["signoff/jtr_top.limits.toml", "signoff/parts/jtr_top.toml"]
design = "designs/jtr_top.json"

# 133 MHZ GRADE
# The layout of the current release at the 133 MHz grade's clocks. Everything but the modes' clock,
# the design's period and the faults' bench items is shared with the 146.3 MHz grade (signoff/parts/jtr_top.toml).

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

# FAULTS
[[fault]]
name = "exchange_crossed"
patch = "tests/cases/faults/exchange_crossed.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "axi_phase_parity"
patch = "tests/cases/faults/axi_phase_parity.patch"
fails = "bench:run/test=axi"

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

[[fault]]
name = "integral_swapped"
patch = "tests/cases/faults/integral_swapped.patch"
fails = "bench:run/test=integral,then=hold"

[[fault]]
name = "integral_stale"
patch = "tests/cases/faults/integral_stale.patch"
fails = "bench:run/test=integral,then=hold"

# CTRL.HOLD
[[fault]]
name = "hold_one_antenna"
patch = "tests/cases/faults/hold_one_antenna.patch"
fails = "bench:run/test=integral,then=hold"

[[fault]]
name = "hold_wrong_bit"
patch = "tests/cases/faults/hold_wrong_bit.patch"
fails = "bench:run/test=integral,then=hold"

# ANTENNAS ON ONE SYMBOL
[[fault]]
name = "antennas_not_joined"
patch = "tests/cases/faults/antennas_not_joined.patch"
fails = "bench:run/test=skip,then=drift"

# LOCKED STREAMS
[[fault]]
name = "lock_flags_ignored"
patch = "tests/cases/faults/lock_flags_ignored.patch"
fails = "bench:run/test=offsets"
