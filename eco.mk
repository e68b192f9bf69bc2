# ECO 1: LOOP INTEGRATOR READBACK
# The released design's sources stay as they are. The ECO's changes to the RTL, the model, the cases
# and the bench are patches in eco/, applied in order to a copy of those folders.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_TOP := $(ECO1)/jtr_top
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_TREE := rtl model tb tests/cases
ECO1_INPUTS := $(shell find $(ECO1_TREE) -type f | sort) $(ECO1_PATCHES) eco.mk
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
	@printf '%s\n' '-f tb/models.f' $(ECO1_SRC)/rtl/jtr_pkg.sv '-y $(ECO1_SRC)/rtl' '+libext+.sv' $(ECO1_SRC)/tb/jtr_top_tb.sv \
	    > $(ECO1_SRC)/sim.f
	@sha256sum $(ECO1_INPUTS) > $@

$(filter-out $(ECO1_SRC)/applied.txt,$(ECO1_RTL) $(ECO1_SRC)/sim.f): $(ECO1_SRC)/applied.txt ;

eco1-src: $(ECO1_SRC)/applied.txt
eco1-synth: $(ECO1)/synth/jtr_top.v $(ECO1)/synth/jtr_top_eco.v
eco1-cones: $(ECO1_TOP)/cones.txt

# The ECO's layout with its GDS and picture, and the except list of its [frozen] table.
eco1: $(ECO1_TOP)/final.gds $(ECO1_TOP)/picture_eco.png
	python3 scripts/eco_frozen.py --cells $(ECO1_TOP)/reports/functional.cells.txt --config signoff/jtr_top_eco1.toml --check
eco1-frozen: $(ECO1_TOP)/final.odb
	python3 scripts/eco_frozen.py --cells $(ECO1_TOP)/reports/functional.cells.txt --config signoff/jtr_top_eco1.toml

# Four-state runs of the patched bench on the patched RTL: every run, and the reset check.
ECO1_SIM := SIM_FILES=$(ECO1_SRC)/sim.f
eco1-sim: $(ECO1_SRC)/applied.txt
	$(MAKE) --no-print-directory sim $(ECO1_SIM) SIM_DIR=$(ECO1)/tb/four_state SIM_TESTS="$(SIM_TESTS) integral"
eco1-xcheck: $(ECO1_SRC)/applied.txt
	$(MAKE) --no-print-directory xcheck $(ECO1_SIM) XCHECK_DIR=$(ECO1)/tb/xcheck

.PHONY: eco1 eco1-frozen eco1-src eco1-synth eco1-cones eco1-xcheck eco1-sim

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the released top.
$(ECO1)/synth/jtr_top.v: $(call hashes,$(ECO1_RTL) tools/synth.tcl constraints/jtr_top_func.sdc)
	$(call run_logged,$(SYNTHESIZE) jtr_top $(ECO1)/synth $(ECO1_RTL),$(ECO1)/logs/synth.log)
	@python3 scripts/netlist_stats.py $@ | tee $(ECO1)/synth/summary.txt

# CONES
# The fan-in cones of the registers and ports whose function changes: the register file's read
# data, and the AXI read data above bit 23 with its ports, which were constant.
ECO1_ENDPOINTS := u_regfile.ack_rdata[*] $(foreach bit,24 25 26 27 28 29 30 31,u_axi_slave.s_axi_rdata[$(bit)] s_axi_rdata[$(bit)])
ECO1_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(VIEWS)/jtr_path_slow.lib

# The same edit on the released netlist gives the ECO netlist, which equivalence compares with the
# layout: a full synthesis of the patched RTL builds the unchanged multipliers anew, and their proof
# against the released ones stays undecided.
$(ECO1_TOP)/cones.tcl $(ECO1_TOP)/cones.txt $(ECO1)/synth/jtr_top_eco.v &: $(call hashes,scripts/eco_cones.py \
        build/jtr_top/synth/jtr_top.v $(ECO1)/synth/jtr_top.v $(VIEWS)/jtr_path_slow.lib)
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --released build/jtr_top/synth/jtr_top.v --patched $(ECO1)/synth/jtr_top.v \
	    $(addprefix --liberty ,$(ECO1_LIBERTY)) $(addprefix --endpoint ',$(addsuffix ',$(ECO1_ENDPOINTS))) \
	    --tcl $(ECO1_TOP)/cones.tcl --summary $(ECO1_TOP)/cones.txt --splice $(ECO1)/synth/jtr_top_eco.v

# LAYOUT
# The stages start from the released routed top, which make rebuilds first.
eco1_run = ECO_BUILD=$(ECO1_TOP) ECO_START=$(1) ECO_CHAINS=build/jtr_top/reports/scan_chains.txt FLOW_BLOCK=jtr_top $(LAYOUT_RUN)

$(ECO1_TOP)/functional.odb: $(call hashes,flow/eco1/functional.tcl $(ECO1_TOP)/cones.tcl build/jtr_top/final.odb \
        build/jtr_top/reports/scan_chains.txt $(call common_inputs,jtr_top) flow/jtr_top/route.tcl)
	$(call run_logged,$(call eco1_run,build/jtr_top/final.odb) flow/eco1/functional.tcl,$(ECO1_TOP)/logs/functional.log)

$(ECO1_TOP)/repair.odb: $(call hashes,flow/eco1/repair.tcl $(ECO1_TOP)/functional.odb $(call common_inputs,jtr_top) flow/jtr_top/route.tcl)
	$(call run_logged,$(call eco1_run,$(ECO1_TOP)/functional.odb) flow/eco1/repair.tcl,$(ECO1_TOP)/logs/repair.log)

$(ECO1_TOP)/final.odb: $(call hashes,flow/eco1/final.tcl $(ECO1_TOP)/repair.odb $(call common_inputs,jtr_top))
	$(call run_logged,$(call eco1_run,$(ECO1_TOP)/repair.odb) flow/eco1/final.tcl,$(ECO1_TOP)/logs/final.log)
$(ECO1_TOP)/final.def $(ECO1_TOP)/final.v $(foreach corner,$(CORNERS),$(ECO1_TOP)/final_$(corner).spef): $(ECO1_TOP)/final.odb

# GDS
$(ECO1_TOP)/final.gds: $(call hashes,$(ECO1_TOP)/final.def build/jtr_path/final.gds $(VIEWS)/jtr_path.lef flow/lib/stream_gds.py)
	$(call run_logged,$(subst build/jtr_top/,$(ECO1_TOP)/,$(call stream,jtr_top,$(VIEWS)/jtr_path.lef,build/jtr_path/final.gds)),$(ECO1_TOP)/logs/gds.log)

# PICTURE
# The changed region, with the new cells filled in red.
$(ECO1_TOP)/picture_eco.png: $(call hashes,scripts/eco_picture.py $(ECO1_TOP)/final.def)
	python3 scripts/eco_picture.py --def $(ECO1_TOP)/final.def $(addprefix --lef ,$(wordlist 2,3,$(KIT_LEF)) $(VIEWS)/jtr_path.lef) \
	    --cells $(ECO1_TOP)/reports/functional.cells.txt --cells $(ECO1_TOP)/reports/repair.cells.txt --out $@

# ECO 1: CHECKS OF THE ROUTED TOP
# The released checks run on the ECO's routed top, with their results under build/eco1. The partition
# is the released one, so the scan shift runs on the top alone.
ECO1_CHECK = $(MAKE) --no-print-directory TOP_BUILD=$(ECO1_TOP) READ_PATH=yes

eco1-flat-timing:
	@$(ECO1_CHECK) flat-timing

eco1-read-path-selftest:
	@$(ECO1_CHECK) read-path-selftest

eco1-scan-sim:
	@$(ECO1_CHECK) scan-sim-jtr_top

eco1-bus-routes:
	@$(ECO1_CHECK) bus-routes

# The targets against the ECO's own sign-off run.
eco1-check-targets:
	@$(ECO1_CHECK) check-targets TARGETS_SIGNOFF_TOP=build/signoff/jtr_top_eco1

# The hand-off, then its manifest against the released one.
eco1-handoff:
	@$(ECO1_CHECK) handoff
	@$(ECO1_CHECK) compare-manifests TOP_CHANGED=yes

.PHONY: eco1-flat-timing eco1-read-path-selftest eco1-scan-sim eco1-bus-routes eco1-check-targets eco1-handoff
