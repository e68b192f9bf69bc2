# ECO 1: LOOP INTEGRATOR READBACK
# The released design's sources stay as they are. The ECO's changes to the RTL, the model, the cases
# and the bench are patches in eco/, applied in order to a copy of those folders.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_TREE := rtl model tb tests/cases
ECO1_INPUTS := $(shell find $(ECO1_TREE) -type f | sort) $(ECO1_PATCHES)
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL))

# A patch applies with no fuzz or none at all, and a rejected hunk fails the build.
$(ECO1_SRC)/applied.txt: $(call hashes,$(ECO1_INPUTS))
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r --parents $(ECO1_TREE) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 -F 0 -N -s --no-backup-if-mismatch -r - < $$patch \
	        || { echo "eco1: $$patch no longer applies"; rm -rf $(ECO1_SRC); exit 1; }; \
	    echo "eco1: applied $$patch"; \
	done
	@sha256sum $(ECO1_PATCHES) > $@

eco1-src: $(ECO1_SRC)/applied.txt
eco1-synth: $(ECO1)/synth/jtr_top.v

.PHONY: eco1-src eco1-synth

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the released top.
$(ECO1)/synth/jtr_top.v: $(ECO1_SRC)/applied.txt $(call hashes,tools/synth.tcl constraints/jtr_top_func.sdc)
	$(call run_logged,$(SYNTHESIZE) jtr_top $(ECO1)/synth $(ECO1_RTL),$(ECO1)/logs/synth.log)
	@python3 scripts/netlist_stats.py $@ | tee $(ECO1)/synth/summary.txt

# ECO 1: CHECKS OF THE ROUTED TOP
# The released checks run on the ECO's routed top, with their results under build/eco1. The partition
# is the released one, so the scan shift runs on the top alone.
ECO1_TOP := $(ECO1)/jtr_top
ECO1_CHECK = $(MAKE) --no-print-directory TOP_BUILD=$(ECO1_TOP) READ_PATH=yes

eco1-flat-timing:
	@$(ECO1_CHECK) flat-timing

eco1-read-path-selftest:
	@$(ECO1_CHECK) read-path-selftest

eco1-scan-sim:
	@$(ECO1_CHECK) scan-sim-jtr_top

eco1-bus-routes:
	@$(ECO1_CHECK) bus-routes

# The hand-off, then its manifest against the released one.
eco1-handoff:
	@$(ECO1_CHECK) handoff
	@$(ECO1_CHECK) compare-manifests TOP_CHANGED=yes

.PHONY: eco1-flat-timing eco1-read-path-selftest eco1-scan-sim eco1-bus-routes eco1-handoff
