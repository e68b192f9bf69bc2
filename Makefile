include tools/flow.mk

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

RTL := rtl/jtr_pkg.sv $(filter-out rtl/jtr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STAGES := 1_floorplan 2_scan 3_pdn 4_gpl 5_repair 6_dpl
CORNERS := slow typ fast
VIEWS := build/jtr_path/views

# CONTENT STAMPS
# A stage is redone when the content of an input changes, not its date: each input has a
# stamp that is rewritten only when its hash changes.
HASH := build/flow/hash
hashes = $(patsubst %,$(HASH)/%.sha,$(1))

$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

FORCE:

# Runs a step with its log and time, and shows the end of the log when it fails.
define run_logged
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(basename $(2)))"
	@start=$$(date +%s); $(1) > $(2) 2>&1; status=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> $(2); \
	if [ $$status -ne 0 ]; then tail -25 $(2); exit $$status; fi
endef

# SYNTHESIS
define synthesis
build/$(1)/synth/$(1).v: $(call hashes,$(RTL) tools/synth.tcl constraints/$(1)_func.sdc)
	$$(call run_logged,$(SYNTHESIZE) $(1) build/$(1)/synth $(RTL),build/$(1)/logs/synth.log)
	@python3 scripts/netlist_stats.py build/$(1)/synth/$(1).v | tee build/$(1)/synth/summary.txt
endef
$(foreach level,jtr_path jtr_top,$(eval $(call synthesis,$(level))))

# LAYOUT STAGES
common_inputs = flow/lib/common.tcl flow/$(1)/setup.tcl constraints/$(1)_func.sdc tools/layout_hooks.tcl \
    $(if $(filter jtr_top,$(1)),$(VIEWS)/jtr_path.lef $(VIEWS)/jtr_path_slow.lib)
stage_inputs.1_floorplan = build/$(1)/synth/$(1).v flow/$(1)/floorplan.tcl flow/lib/tracks.tcl flow/lib/blockages.tcl \
    flow/lib/check_macros.tcl
stage_inputs.2_scan = build/$(1)/1_floorplan.odb
stage_inputs.3_pdn = build/$(1)/2_scan.odb flow/$(1)/pdn.tcl flow/lib/check_supplies.tcl
stage_inputs.4_gpl = build/$(1)/3_pdn.odb flow/lib/scan_chains.tcl flow/$(1)/placement.tcl flow/$(1)/scan.tcl
stage_inputs.5_repair = build/$(1)/4_gpl.odb
stage_inputs.6_dpl = build/$(1)/5_repair.odb flow/lib/check_macros.tcl flow/lib/check_supplies.tcl $(wildcard flow/$(1)/antennas.tcl)

define stage
build/$(1)/$(2).odb: $(call hashes,flow/stages/$(2).tcl $(call common_inputs,$(1)) $(call stage_inputs.$(2),$(1)))
	$$(call run_logged,FLOW_BLOCK=$(1) $(LAYOUT_RUN) flow/stages/$(2).tcl,build/$(1)/logs/$(2).log)
build/$(1)/$(2).def: build/$(1)/$(2).odb
endef
$(foreach level,jtr_path jtr_top,$(foreach step,$(STAGES),$(eval $(call stage,$(level),$(step)))))

# PARTITION VIEWS
# One corner a session, since several loaded corners give every view the slow clock-to-output.
$(VIEWS)/jtr_path_%.lib: $(call hashes,build/jtr_path/6_dpl.odb flow/stages/views.tcl $(call common_inputs,jtr_path))
	$(call run_logged,FLOW_BLOCK=jtr_path FLOW_CORNER=$* $(LAYOUT_RUN) flow/stages/views.tcl,build/jtr_path/logs/views_$*.log)
$(VIEWS)/jtr_path.lef: $(VIEWS)/jtr_path_slow.lib

# PICTURES
build/%/picture.png: $(call hashes,flow/lib/picture.tcl) build/%/6_dpl.def
	$(call run_logged,FLOW_BLOCK=$* FLOW_PICTURE_STAGE=6_dpl $(VIEW_RUN) flow/lib/picture.tcl,build/$*/logs/picture.log)

# FLOORPLAN CHECKS
check-floorplan-%: build/%/6_dpl.def build/%/3_pdn.def
	python3 scripts/check_floorplan.py $* --placed build/$*/6_dpl.def --start build/$*/3_pdn.def

# The checker must reject a layout whose history SRAM is turned; success here means it did.
check-floorplan-selftest: build/jtr_path/6_dpl.def build/jtr_path/3_pdn.def
	@mkdir -p build/flow/selftest
	python3 scripts/turn_macro.py build/jtr_path/6_dpl.def build/flow/selftest/turned_sram.def
	@if python3 scripts/check_floorplan.py jtr_path --placed build/flow/selftest/turned_sram.def \
	        --start build/jtr_path/3_pdn.def > build/flow/selftest/check.log 2>&1; then \
	    cat build/flow/selftest/check.log; echo "selftest: the checker passed a turned SRAM"; exit 1; \
	fi
	@grep "orientation" build/flow/selftest/check.log
	@echo "selftest: the checker rejected the turned SRAM"

# TARGETS
.PHONY: synth place views picture ci-flow check-floorplan check-floorplan-selftest FORCE
synth: build/jtr_path/synth/jtr_path.v build/jtr_top/synth/jtr_top.v
place: build/jtr_path/6_dpl.odb build/jtr_top/6_dpl.odb
views: $(foreach corner,$(CORNERS),$(VIEWS)/jtr_path_$(corner).lib) $(VIEWS)/jtr_path.lef
picture: build/jtr_path/picture.png build/jtr_top/picture.png
check-floorplan: check-floorplan-jtr_path check-floorplan-jtr_top

# CI: synthesis and the partition through global placement, with its floorplan and scan checked there.
ci-flow: synth build/jtr_path/4_gpl.def build/jtr_path/3_pdn.def
	python3 scripts/check_floorplan.py jtr_path --placed build/jtr_path/4_gpl.def --start build/jtr_path/3_pdn.def --global-placement

# The clock tree, routing and the GDS are not part of the flow yet.
cts route gds:
	@echo "$@: not in the flow yet"; exit 1
