# RELEASE 1.3: LOOP HOLD, A METAL-ONLY ECO ON THE 1.2 TOP
# The 1.2 sources and scripts stay as they are, so that make rebuilds the 1.2 routed top first. The
# change to the RTL, the model, the cases and the bench is a set of patches in eco/, applied in
# order to a copy of those folders, and the layout change is a stage on the routed 1.2 database that
# uses its spare cells and changes no cell.
TOP13 := build/top13
TOP13_TOP := $(TOP13)/jtr_top
TOP13_SRC := $(TOP13)/src
TOP13_PATCHES := $(sort $(wildcard eco/*.patch))
TOP13_TREE := rtl model tb tests/cases
TOP13_INPUTS := $(shell find $(TOP13_TREE) -type f | sort) $(TOP13_PATCHES) top13.mk
TOP13_RTL := $(addprefix $(TOP13_SRC)/,$(RTL))

# SOURCES
# A patch applies with no fuzz or none at all, and a rejected hunk fails the build.
$(TOP13_SRC)/applied.txt: $(call hashes,$(TOP13_INPUTS))
	@rm -rf $(TOP13_SRC)
	@mkdir -p $(TOP13_SRC)
	@cp -r --parents $(TOP13_TREE) $(TOP13_SRC)/
	@for patch in $(TOP13_PATCHES); do \
	    patch -d $(TOP13_SRC) -p1 -F 0 -N -s --no-backup-if-mismatch -r - < $$patch \
	        || { echo "top13: $$patch no longer applies"; rm -rf $(TOP13_SRC); exit 1; }; \
	    echo "top13: applied $$patch"; \
	done
	@printf '%s\n' '-f tb/models.f' $(TOP13_SRC)/rtl/jtr_pkg.sv '-y $(TOP13_SRC)/rtl' '+libext+.sv' $(TOP13_SRC)/tb/jtr_top_tb.sv \
	    > $(TOP13_SRC)/sim.f
	@sha256sum $(TOP13_INPUTS) > $@

$(filter-out $(TOP13_SRC)/applied.txt,$(TOP13_RTL) $(TOP13_SRC)/sim.f): $(TOP13_SRC)/applied.txt ;

top13-src: $(TOP13_SRC)/applied.txt

# Four-state runs of the patched bench on the patched RTL: every run, and the reset check.
TOP13_SIM := SIM_FILES=$(TOP13_SRC)/sim.f
top13-sim: $(TOP13_SRC)/applied.txt
	$(MAKE) --no-print-directory sim $(TOP13_SIM) SIM_DIR=$(TOP13)/tb/four_state SIM_TESTS="$(SIM_TESTS) integral hold"
top13-xcheck: $(TOP13_SRC)/applied.txt
	$(MAKE) --no-print-directory xcheck $(TOP13_SIM) XCHECK_DIR=$(TOP13)/tb/xcheck

# The bench's own scripts run in a copy of the patched sources, with their results under its build/
# folder: every run in Verilator, then every bad input that the bench must reject.
TOP13_BENCH := $(TOP13)/bench
top13-bench: $(TOP13_SRC)/applied.txt
	@rm -rf $(TOP13_BENCH)
	@mkdir -p $(TOP13_BENCH)
	@cd $(TOP13_SRC) && cp -r --parents $(TOP13_TREE) $(abspath $(TOP13_BENCH))/
	cd $(TOP13_BENCH) && tb/run_verilator.sh
	cd $(TOP13_BENCH) && tb/check_bench.sh

.PHONY: top13-src top13-sim top13-xcheck top13-bench


# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the 1.2 top. It is the sign-off's files.synth, and the plan's
# table of the logic to change is read against it.
$(TOP13)/synth/jtr_top.v: $(call hashes,$(TOP13_RTL) tools/synth.tcl constraints/jtr_top_func.sdc)
	$(call run_logged,$(SYNTHESIZE) jtr_top $(TOP13)/synth $(TOP13_RTL),$(TOP13)/logs/synth.log)
	@python3 scripts/netlist_stats.py $@ | tee $(TOP13)/synth/summary.txt

top13-synth: $(TOP13)/synth/jtr_top.v

.PHONY: top13-synth
