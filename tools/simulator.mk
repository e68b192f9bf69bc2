SIMULATOR ?= poppy
SIM_TOP = jtr_top_tb
SIM_FILES = tb/jtr_top_tb.f
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 7.518
SIM_TESTS ?= workload latency gaps offsets skip drift skip+drift align locked align+locked clamp coefchange core_reset axi_reset core_reset+axi_reset axi frame slip frame+slip integral hold integral+hold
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

# PHASE TRACKER UNIT CHECK
# tracker-probe plays random updates to the phase tracker alone, then one
# directed vector, and compares every output with the values drawn by
# scripts/tracker_vectors.py. It passes when the draw reaches every branch, the
# simulator exits 0 and the log ends with TRACKER PASS. tracker-probe-selftest
# runs the same check on five patched trackers and on one spoiled expected
# value, and passes only when each run fails for a mismatch. The draw spends
# about a fifth of its updates bringing push counts to 512, so it plays 300,000
# random updates.
TRACKER_DIR = build/unit_tracker
TRACKER_TOP = jtr_phase_tracker_tb
TRACKER_FILES = tb/unit/jtr_phase_tracker_tb.f
TRACKER_UPDATES ?= 300000
TRACKER_SEED ?= 1
TRACKER_VECTORS = $(TRACKER_DIR)/vectors_$(TRACKER_SEED)_$(TRACKER_UPDATES)
TRACKER_SELFTEST = $(TRACKER_DIR)/selftest

# $(call tracker_run,FILES,VECTORS,LOG)
tracker_run = $(SIMULATOR) sim -f $(1) --top $(TRACKER_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps \
  +vectors=$(2) > $(3) 2>&1

# A draw that misses a branch leaves no count.hex, so that it is drawn again.
$(TRACKER_VECTORS)/count.hex: scripts/tracker_vectors.py
	@mkdir -p $(@D)
	@python3 scripts/tracker_vectors.py --updates $(TRACKER_UPDATES) --seed $(TRACKER_SEED) $(@D) \
	  > $(@D)/branches.txt || { cat $(@D)/branches.txt; rm -f $@; exit 1; }

.PHONY: tracker-probe tracker-probe-selftest
tracker-probe: $(TRACKER_VECTORS)/count.hex
	@cat $(TRACKER_VECTORS)/branches.txt
	@start=$$(date +%s.%N); \
	$(call tracker_run,$(TRACKER_FILES),$(TRACKER_VECTORS),$(TRACKER_DIR)/probe.log); \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && tail -n 1 $(TRACKER_DIR)/probe.log | grep -q '^TRACKER PASS '; then \
	  tail -n 1 $(TRACKER_DIR)/probe.log; \
	  printf 'tracker-probe PASS %.2f s\n' $$seconds; \
	else \
	  grep -m 10 -e '^mismatch' -e ERROR $(TRACKER_DIR)/probe.log; \
	  tail -n 1 $(TRACKER_DIR)/probe.log; \
	  echo "tracker-probe FAIL, exit $$status, see $(TRACKER_DIR)/probe.log"; \
	  exit 1; \
	fi

# $(call tracker_rejected,CASE,FILES,VECTORS): the check must fail the case for a mismatch.
define tracker_rejected
	@if $(call tracker_run,$(2),$(3),$(TRACKER_SELFTEST)/$(1).log); then \
	  tail -n 1 $(TRACKER_SELFTEST)/$(1).log; echo "selftest: the tracker check passed $(1)"; exit 1; \
	fi
	@tail -n 1 $(TRACKER_SELFTEST)/$(1).log | grep -q '^TRACKER FAIL .*, [1-9][0-9]* mismatches$$' \
	  || { tail -n 5 $(TRACKER_SELFTEST)/$(1).log; echo "selftest: the tracker check failed $(1) for another reason"; exit 1; }
	@echo "$(1):"; grep -m 3 '^mismatch' $(TRACKER_SELFTEST)/$(1).log; tail -n 1 $(TRACKER_SELFTEST)/$(1).log
endef

# $(call tracker_patched,CASE,PATCH): the file list with a patched copy of the tracker.
define tracker_patched
	@mkdir -p $(TRACKER_SELFTEST)/$(1)
	@patch --quiet -o - rtl/jtr_phase_tracker.sv $(2) > $(TRACKER_SELFTEST)/$(1)/jtr_phase_tracker.sv
	@sed 's|^rtl/jtr_phase_tracker.sv$$|$(TRACKER_SELFTEST)/$(1)/jtr_phase_tracker.sv|' $(TRACKER_FILES) \
	  > $(TRACKER_SELFTEST)/$(1)/files.f
	@grep -q '^$(TRACKER_SELFTEST)/$(1)/jtr_phase_tracker.sv$$' $(TRACKER_SELFTEST)/$(1)/files.f
endef

# The spoiled expected file has one digit of update 1000 changed, phase_step[0]'s lowest.
tracker-probe-selftest: $(TRACKER_VECTORS)/count.hex
	$(call tracker_patched,antennas_not_joined,tests/cases/tracker/antennas_not_joined.patch)
	$(call tracker_rejected,antennas_not_joined,$(TRACKER_SELFTEST)/antennas_not_joined/files.f,$(TRACKER_VECTORS))
	$(call tracker_patched,count_not_held,tests/cases/tracker/count_not_held.patch)
	$(call tracker_rejected,count_not_held,$(TRACKER_SELFTEST)/count_not_held/files.f,$(TRACKER_VECTORS))
	$(call tracker_patched,pushes_not_held,tests/cases/tracker/pushes_not_held.patch)
	$(call tracker_rejected,pushes_not_held,$(TRACKER_SELFTEST)/pushes_not_held/files.f,$(TRACKER_VECTORS))
	$(call tracker_patched,stop_off_end,tests/cases/tracker/stop_off_end.patch)
	$(call tracker_rejected,stop_off_end,$(TRACKER_SELFTEST)/stop_off_end/files.f,$(TRACKER_VECTORS))
	$(call tracker_patched,rule3_below_only,tests/cases/tracker/rule3_below_only.patch)
	$(call tracker_rejected,rule3_below_only,$(TRACKER_SELFTEST)/rule3_below_only/files.f,$(TRACKER_VECTORS))
	@mkdir -p $(TRACKER_SELFTEST)/expected
	@cp $(TRACKER_VECTORS)/count.hex $(TRACKER_VECTORS)/stimulus.hex $(TRACKER_SELFTEST)/expected/
	@awk 'NR == 1001 { $$0 = substr($$0, 1, 19) (substr($$0, 20) == "0" ? "1" : "0") } 1' \
	  $(TRACKER_VECTORS)/expected.hex > $(TRACKER_SELFTEST)/expected/expected.hex
	$(call tracker_rejected,expected,$(TRACKER_FILES),$(TRACKER_SELFTEST)/expected)
	@grep -q '^mismatch at update 1000, cycle [0-9]*: phase_step\[0\] ' $(TRACKER_SELFTEST)/expected.log \
	  && tail -n 1 $(TRACKER_SELFTEST)/expected.log | grep -q ', 1 mismatches$$' \
	  || { echo "selftest: the spoiled expected value was not found alone at update 1000"; exit 1; }
	@echo "selftest: the tracker check rejected all five patched trackers and the spoiled expected value"
