SIMULATOR ?= poppy
SIM_TOP = jtr_top_tb
SIM_FILES = tb/jtr_top_tb.f
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 7.518
SIM_TESTS ?= workload latency gaps offsets skip drift skip+drift align clamp coefchange core_reset axi_reset core_reset+axi_reset axi frame slip frame+slip integral hold integral+hold
SIM_DIR = build/tb/four_state

# FOUR-STATE RUNS OF THE TOP BENCH
# A run passes when the simulator exits 0 and the log ends with BENCH PASS.
# A run named FIRST+SECOND plays SECOND after FIRST in one simulation (+then).
.PHONY: sim
sim: $(addprefix sim-,$(SIM_TESTS))

sim-%:
	@mkdir -p $(SIM_DIR)
	@start=$$(date +%s.%N); \
	$(SIMULATOR) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps \
	  +test=$(subst +, +then=,$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/$*.log)" = "BENCH PASS" ]; then \
	  printf '%-13s PASS %6.2f s\n' $* $$seconds; \
	else \
	  printf '%-13s FAIL %6.2f s  exit %d, see %s\n' $* $$seconds $$status $(SIM_DIR)/$*.log; \
	  exit 1; \
	fi

# FOUR-STATE RESET CHECK
# xcheck passes when the simulator exits 0 and the run ends with BENCH PASS.
# xcheck-selftest runs the same check on a stand-in whose east valids stay
# unknown, and passes only when the check rejects it for that reason.
XCHECK_DIR = build/tb/xcheck
XCHECK_STAND_IN = tb/selftest/jtr_top_unknown.sv

.PHONY: xcheck xcheck-selftest
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(SIMULATOR) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps \
	  +test=xcheck +period_ns=$(SIM_PERIOD_NS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_DIR)/xcheck.log)" = "BENCH PASS" ]; then \
	  grep '^xcheck' $(XCHECK_DIR)/xcheck.log; \
	  echo "xcheck PASS"; \
	else \
	  grep -m 10 -e ERROR -e assertion $(XCHECK_DIR)/xcheck.log; \
	  echo "xcheck FAIL, exit $$status, see $(XCHECK_DIR)/xcheck.log"; \
	  exit 1; \
	fi

xcheck-selftest:
	@mkdir -p $(XCHECK_DIR)
	@$(SIMULATOR) sim $(XCHECK_STAND_IN) tb/jtr_top_tb.sv --top $(SIM_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps \
	  +test=xcheck +period_ns=$(SIM_PERIOD_NS) > $(XCHECK_DIR)/selftest.log 2>&1; \
	if [ "$$(tail -n 1 $(XCHECK_DIR)/selftest.log)" = "BENCH FAIL" ] \
	   && grep -q 'east_valids_known: east valid or frame unknown' $(XCHECK_DIR)/selftest.log; then \
	  echo "xcheck-selftest PASS: the unknown east valid was rejected"; \
	else \
	  echo "xcheck-selftest FAIL: the stand-in was not rejected, see $(XCHECK_DIR)/selftest.log"; \
	  exit 1; \
	fi
