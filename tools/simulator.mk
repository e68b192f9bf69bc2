POPPY ?= poppy
SIM_TOP = jtr_top_tb
SIM_FILES = tb/jtr_top_tb.f
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 7.518
SIM_TESTS ?= workload latency gaps offsets skip clamp coefchange core_reset axi_reset axi frame
SIM_DIR = build/tb/four_state

# FOUR-STATE RUNS OF THE TOP BENCH
# A run passes when the simulator exits 0 and the log ends with BENCH PASS.
.PHONY: sim
sim: $(addprefix sim-,$(SIM_TESTS))

sim-%:
	@mkdir -p $(SIM_DIR)
	@start=$$(date +%s.%N); \
	$(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps \
	  +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/$*.log)" = "BENCH PASS" ]; then \
	  printf '%-11s PASS %6.2f s\n' $* $$seconds; \
	else \
	  printf '%-11s FAIL %6.2f s  exit %d, see %s\n' $* $$seconds $$status $(SIM_DIR)/$*.log; \
	  exit 1; \
	fi
