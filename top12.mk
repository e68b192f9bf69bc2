# RELEASE 1.2: THE TOP'S NEXT BASE
# The top is laid out again from its floorplan with the 1.1 function, a planned clock trunk and spare
# cells. The partition and its views are those of the released build. The layout stages take the
# variant's own scripts from flow/top12 where they stand there.
TOP12 := build/top12
TOP12_TOP := $(TOP12)/jtr_top

# SOURCES


# SYNTHESIS
# The same script and constraints as the released top. The RTL is 1.1's patched copy until the folded
# sources stand in $(TOP12)/src; the two are the same text.
TOP12_RTL := $(ECO1_RTL)

$(TOP12)/synth/jtr_top.v: $(call hashes,$(TOP12_RTL) tools/synth.tcl constraints/jtr_top_func.sdc)
	$(call run_logged,$(SYNTHESIZE) jtr_top $(TOP12)/synth $(TOP12_RTL),$(TOP12)/logs/synth.log)
	@python3 scripts/netlist_stats.py $@ | tee $(TOP12)/synth/summary.txt

top12-synth: $(TOP12)/synth/jtr_top.v

.PHONY: top12-synth


# LAYOUT
# The released top's stages, each taking the variant's own script from flow/top12 where one stands
# there, and the trunk stage between the power grid and placement, which opens in its place.
TOP12_STAGES := 1_floorplan 2_scan 3_pdn 3_trunk 4_gpl 5_repair 6_dpl 7_cts 8_grt 9_route 10_eco
TOP12_LAYOUT = FLOW_BLOCK=jtr_top FLOW_VARIANT=top12 $(LAYOUT_RUN)
top12_script = $(firstword $(wildcard flow/top12/$(1)) flow/jtr_top/$(1))
top12_stage_script = $(firstword $(wildcard flow/top12/$(1).tcl) flow/stages/$(1).tcl)

TOP12_COMMON := flow/lib/common.tcl flow/jtr_top/setup.tcl $(wildcard flow/top12/setup.tcl) constraints/jtr_top_func.sdc \
    tools/layout_hooks.tcl $(VIEWS)/jtr_path.lef $(foreach corner,$(CORNERS),$(VIEWS)/jtr_path_$(corner).lib)
top12_inputs.1_floorplan = $(TOP12_TOP)/synth/jtr_top.v flow/jtr_top/floorplan.tcl flow/top12/floorplan.tcl flow/top12/pins.txt \
    flow/lib/tracks.tcl flow/lib/blockages.tcl flow/lib/check_macros.tcl
top12_inputs.2_scan = $(TOP12_TOP)/1_floorplan.odb
top12_inputs.3_pdn = $(TOP12_TOP)/2_scan.odb $(call top12_script,pdn.tcl) flow/lib/check_supplies.tcl $(call top12_script,routing_blockages.tcl)
top12_inputs.3_trunk = $(TOP12_TOP)/3_pdn.odb flow/top12/trunk.tcl $(wildcard flow/top12/spares.tcl)
top12_inputs.4_gpl = $(TOP12_TOP)/3_trunk.odb flow/lib/scan_chains.tcl $(call top12_script,placement.tcl) $(call top12_script,scan.tcl)
top12_inputs.5_repair = $(TOP12_TOP)/4_gpl.odb
top12_inputs.6_dpl = $(TOP12_TOP)/5_repair.odb flow/lib/check_macros.tcl flow/lib/check_supplies.tcl $(call top12_script,antennas.tcl)
top12_inputs.7_cts = $(TOP12_TOP)/6_dpl.odb $(call top12_script,clock.tcl) $(call top12_script,balance.tcl) flow/jtr_top/balance.tcl
top12_inputs.8_grt = $(TOP12_TOP)/7_cts.odb $(call top12_script,route.tcl)
top12_inputs.9_route = $(TOP12_TOP)/8_grt.odb $(call top12_script,route.tcl)
top12_inputs.10_eco = $(TOP12_TOP)/9_route.odb $(call top12_script,route.tcl) $(call top12_script,eco.tcl) $(call top12_script,balance.tcl) flow/jtr_top/balance.tcl

# The released top's pins, kept as a table since main builds no 1.0 top after the release.
top12-pins: build/jtr_top/1_floorplan.def
	python3 scripts/release_pins.py --def $< --release "release 1.0 (commit 0586b0f)" --out flow/top12/pins.txt

# Placement opens the trunk stage's database in place of the power grid's.
top12_start.4_gpl := FLOW_START=3_trunk

# The layout reads its netlist from its own folder.
$(TOP12_TOP)/synth/jtr_top.v: $(TOP12)/synth/jtr_top.v
	$(copy)

define top12_stage
$(TOP12_TOP)/$(1).odb: $(call hashes,$(call top12_stage_script,$(1)) $(TOP12_COMMON) $(top12_inputs.$(1)))
	$$(call run_logged,$(top12_start.$(1)) $(TOP12_LAYOUT) $(call top12_stage_script,$(1)),$(TOP12_TOP)/logs/$(1).log)
$(TOP12_TOP)/$(1).def: $(TOP12_TOP)/$(1).odb
endef
$(foreach step,$(TOP12_STAGES),$(eval $(call top12_stage,$(step))))

# FINAL LAYOUT
TOP12_FINAL_STAGE := 10_eco

$(TOP12_TOP)/final.odb: $(call hashes,flow/stages/final.tcl $(TOP12_COMMON) $(TOP12_TOP)/$(TOP12_FINAL_STAGE).odb)
	$(call run_logged,FLOW_FINAL_STAGE=$(TOP12_FINAL_STAGE) $(TOP12_LAYOUT) flow/stages/final.tcl,$(TOP12_TOP)/logs/final.log)
$(TOP12_TOP)/final.def $(TOP12_TOP)/final.v $(foreach corner,$(CORNERS),$(TOP12_TOP)/final_$(corner).spef): $(TOP12_TOP)/final.odb

# GDS
# Streamed as the released top, with the partition's GDS whole.
$(TOP12_TOP)/final.gds: $(call hashes,$(TOP12_TOP)/final.def build/jtr_path/final.gds $(VIEWS)/jtr_path.lef flow/lib/stream_gds.py)
	$(call run_logged,$(subst build/jtr_top/,$(TOP12_TOP)/,$(call stream,jtr_top,$(VIEWS)/jtr_path.lef,build/jtr_path/final.gds)),$(TOP12_TOP)/logs/gds.log)

top12-place: $(TOP12_TOP)/6_dpl.odb
top12-cts: $(TOP12_TOP)/7_cts.odb
top12-route: $(TOP12_TOP)/final.odb
top12: $(TOP12_TOP)/final.gds

.PHONY: top12 top12-pins top12-place top12-cts top12-route


# SPARE CELLS
include spares.mk


# CLOCK FIGURES
include clockfig.mk


# CHECKS OF THE ROUTED TOP


# SIGN-OFF
