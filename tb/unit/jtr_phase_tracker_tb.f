rtl/jtr_pkg.sv
rtl/jtr_phase_tracker.sv
tb/unit/jtr_phase_tracker_tb.sv
