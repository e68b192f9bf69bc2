# RELEASE 1.2: THE TOP'S NEXT BASE
# The top is laid out again from its floorplan with the 1.1 function, a planned clock trunk and spare
# cells. The partition and its views are those of the released build. The layout stages take the
# variant's own scripts from flow/top12 where they stand there.
TOP12 := build/top12
TOP12_TOP := $(TOP12)/jtr_top

# SOURCES
# rtl/, model/, tb/ and tests/cases hold the 1.2 function. The 1.2 rules read a copy of them in
# build/top12/src, which is made again when the content of any file changes.
TOP12_SRC := $(TOP12)/src
TOP12_TREE := rtl model tb tests/cases
TOP12_RTL := $(addprefix $(TOP12_SRC)/,$(RTL))
TOP12_INPUTS := $(shell find $(TOP12_TREE) -type f | sort) top12.mk

$(TOP12_SRC)/copied.txt: $(call hashes,$(TOP12_INPUTS))
	@rm -rf $(TOP12_SRC)
	@mkdir -p $(TOP12_SRC)
	@cp -r --parents $(TOP12_TREE) $(TOP12_SRC)/
	@printf '%s\n' '-f tb/models.f' $(TOP12_SRC)/rtl/jtr_pkg.sv '-y $(TOP12_SRC)/rtl' '+libext+.sv' $(TOP12_SRC)/tb/jtr_top_tb.sv \
	    > $(TOP12_SRC)/sim.f
	@sha256sum $(TOP12_INPUTS) > $@

$(filter-out $(TOP12_SRC)/copied.txt,$(TOP12_RTL) $(TOP12_SRC)/sim.f): $(TOP12_SRC)/copied.txt ;

top12-src: $(TOP12_SRC)/copied.txt

# Four-state runs of the 1.2 bench on the 1.2 RTL: every run, and the reset check.
TOP12_SIM := SIM_FILES=$(TOP12_SRC)/sim.f
top12-sim: $(TOP12_SRC)/copied.txt
	$(MAKE) --no-print-directory sim $(TOP12_SIM) SIM_DIR=$(TOP12)/tb/four_state SIM_TESTS="$(SIM_TESTS) integral"
top12-xcheck: $(TOP12_SRC)/copied.txt
	$(MAKE) --no-print-directory xcheck $(TOP12_SIM) XCHECK_DIR=$(TOP12)/tb/xcheck

# The bench's own scripts run in a copy of the 1.2 sources, with their results under its build/
# folder: every run in Verilator, then every bad input that the bench must reject.
TOP12_BENCH := $(TOP12)/bench
top12-bench: $(TOP12_SRC)/copied.txt
	@rm -rf $(TOP12_BENCH)
	@mkdir -p $(TOP12_BENCH)
	@cd $(TOP12_SRC) && cp -r --parents $(TOP12_TREE) $(abspath $(TOP12_BENCH))/
	cd $(TOP12_BENCH) && tb/run_verilator.sh
	cd $(TOP12_BENCH) && tb/check_bench.sh

# FOLDED SOURCES AGAINST THE PATCHED COPY
# The release switch folded eco/*.patch and fold/*.patch into the sources. FOLD_FROM, the last commit
# that holds the patches, is exported and makes its own patched copy with its own make. Every file of
# the folded tree must equal that copy's, but the fault patches that the switch moves onto the folded
# RTL. scripts/fold_compare.py also names the patch behind each change from the tree before them.
FOLD_FROM := 1eaaf55
FOLD := $(TOP12)/fold
FOLD_BEFORE := $(FOLD)/before
FOLD_PATCHES := eco/1_rtl.patch eco/2_model.patch eco/3_bench.patch fold/1_bench.patch
FOLD_MOVED := axi_phase_parity.patch eco1_integral_stale.patch eco1_integral_swapped.patch integral_stale.patch \
    integral_swapped.patch top12_integral_stale.patch top12_integral_swapped.patch
fold_compare = python3 scripts/fold_compare.py --folded $(1) --reference $(FOLD_BEFORE)/build/top12/src --base $(2) \
    $(foreach patch,$(FOLD_PATCHES),--patch $(FOLD_BEFORE)/$(patch) --label $(patch)) \
    $(foreach fault,$(FOLD_MOVED),--fold-commit tests/cases/faults/$(fault)) $(addprefix --later ,$(FOLD_LATER)) \
    --build "$(FOLD_RECORD)" --out $(3)
FOLD_RECORD ?= the tree of checkout $(shell git describe --always --dirty --abbrev=7) against make top12-src of commit $(FOLD_FROM)

$(FOLD)/exported.txt:
	@git cat-file -e $(FOLD_FROM)^{commit} 2>/dev/null \
	    || { echo "fold: commit $(FOLD_FROM), the last with the patches, is not in this clone"; exit 1; }
	@rm -rf $(FOLD_BEFORE)
	@mkdir -p $(FOLD_BEFORE)
	git archive $(FOLD_FROM) | tar -x -C $(FOLD_BEFORE)
	@git rev-parse $(FOLD_FROM) > $@

$(FOLD_BEFORE)/build/top12/src/applied.txt: $(FOLD)/exported.txt
	$(call run_logged,(cd $(FOLD_BEFORE) && env -u MAKEFLAGS -u MFLAGS make top12-src),$(FOLD)/logs/top12_src.log)

# The table is written whatever the verdict, and committed as runs/fold_compare.rst.
top12-fold-compare: $(FOLD_BEFORE)/build/top12/src/applied.txt
	$(call fold_compare,.,$(FOLD_BEFORE),$(FOLD)/fold_compare.rst)

# $(call fold_case,NAME,FOLDED,BASE,FAILURE): the comparison must fail on the spoilt tree, and for the spoilt file.
FOLD_SELFTEST := $(FOLD)/selftest
define fold_case
	@if $(call fold_compare,$(2),$(3),$(FOLD_SELFTEST)/$(1).rst) > $(FOLD_SELFTEST)/$(1).log 2>&1; then \
	    cat $(FOLD_SELFTEST)/$(1).log; echo "selftest: fold-compare passed the $(1) tree"; exit 1; \
	fi
	@grep "^FAIL $(4)$$" $(FOLD_SELFTEST)/$(1).log \
	    || { cat $(FOLD_SELFTEST)/$(1).log; echo "selftest: fold-compare failed the $(1) tree for another reason"; exit 1; }
endef

# A folded tree with a line added to the register file, and a base whose framer differs from the
# patched copy's while no patch names it.
top12-fold-compare-selftest: $(FOLD_BEFORE)/build/top12/src/applied.txt
	@rm -rf $(FOLD_SELFTEST)
	@mkdir -p $(FOLD_SELFTEST)/folded $(FOLD_SELFTEST)/base
	cp -r --parents $(TOP12_TREE) $(FOLD_SELFTEST)/folded/
	echo "// spoilt" >> $(FOLD_SELFTEST)/folded/rtl/jtr_regfile.sv
	cd $(FOLD_BEFORE) && cp -r --parents $(TOP12_TREE) $(abspath $(FOLD_SELFTEST))/base/
	sed -i 's/^module jtr_framer/module  jtr_framer/' $(FOLD_SELFTEST)/base/rtl/jtr_framer.sv
	$(call fold_case,spoilt,$(FOLD_SELFTEST)/folded,$(FOLD_BEFORE),rtl/jtr_regfile.sv: differs)
	$(call fold_case,unpatched,.,$(FOLD_SELFTEST)/base,rtl/jtr_framer.sv: changed by no patch)
	@echo "selftest: fold-compare rejected the spoilt register file and the change that no patch makes"

.PHONY: top12-src top12-sim top12-xcheck top12-bench top12-fold-compare top12-fold-compare-selftest

# RELEASE 1.1, REBUILT
# From release 1.2 on, rtl/ holds the 1.2 function, so the start of the [frozen] table is made again
# from the 1.1 release commit, exported whole, and built by its own make with its own build folder
# inside the export.
REL11_COMMIT := f253d90
REL11 := build/rel11
REL11_SRC := $(REL11)/src

$(REL11)/exported.txt:
	@git cat-file -e $(REL11_COMMIT)^{commit} 2>/dev/null \
	    || { echo "rel11: commit $(REL11_COMMIT) of release 1.1 is not in this clone, so release 1.1 cannot be rebuilt"; exit 1; }
	@rm -rf $(REL11_SRC)
	@mkdir -p $(REL11_SRC)
	git archive $(REL11_COMMIT) | tar -x -C $(REL11_SRC)
	@git rev-parse $(REL11_COMMIT) > $@

$(REL11_SRC)/build/eco1/jtr_top/final.def: $(REL11)/exported.txt
	$(call run_logged,(cd $(REL11_SRC) && env -u MAKEFLAGS -u MFLAGS make eco1),$(REL11)/logs/eco1.log)

rel11: $(REL11_SRC)/build/eco1/jtr_top/final.def

.PHONY: rel11


# SYNTHESIS
# The same script and constraints as the released top, on the 1.2 sources.

$(TOP12)/synth/jtr_top.v: $(call hashes,$(TOP12_RTL) tools/synth.tcl constraints/jtr_top_func.sdc)
	$(call run_logged,$(SYNTHESIZE) jtr_top $(TOP12)/synth $(TOP12_RTL),$(TOP12)/logs/synth.log)
	@python3 scripts/netlist_stats.py $@ | tee $(TOP12)/synth/summary.txt
$(TOP12)/synth/choices.txt: $(TOP12)/synth/jtr_top.v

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

# The released top's pins, kept as a table. The floorplan of 1.0 comes from the rebuild of release 1.1,
# whose top it is.
top12-pins: $(REL11_SRC)/build/eco1/jtr_top/final.def
	python3 scripts/release_pins.py --def $(REL11_SRC)/build/jtr_top/1_floorplan.def --release "release 1.0 (commit 0586b0f)" \
	    --out flow/top12/pins.txt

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

# PICTURES
# The routed top as the released picture, and its TopMetal1 alone.
$(TOP12_TOP)/picture.png: $(call hashes,flow/lib/picture.tcl flow/lib/picture_legend.tcl flow/lib/common.tcl) $(TOP12_TOP)/final.def
	$(call run_logged,FLOW_BLOCK=jtr_top FLOW_VARIANT=top12 FLOW_PICTURE_STAGE=final $(VIEW_RUN) flow/lib/picture.tcl,$(TOP12_TOP)/logs/picture.log)

$(TOP12_TOP)/picture_TopMetal1.png: $(call hashes,flow/lib/picture_layer.tcl flow/lib/picture_legend.tcl flow/lib/common.tcl) $(TOP12_TOP)/final.def
	$(call run_logged,FLOW_BLOCK=jtr_top FLOW_VARIANT=top12 FLOW_PICTURE_LAYER=TopMetal1 $(VIEW_RUN) flow/lib/picture_layer.tcl,$(TOP12_TOP)/logs/picture_TopMetal1.log)

# The clock trunk on the floorplan, from the nets that the trunk stage lists. The target copies it
# to runs/top12_clock_trunk.png, which is committed.
$(TOP12_TOP)/reports/trunk_nets.txt: $(TOP12_TOP)/3_trunk.odb ;

TOP12_PICTURE_LEF := $(addprefix --lef ,$(wordlist 2,3,$(KIT_LEF)) $(VIEWS)/jtr_path.lef)
$(TOP12_TOP)/picture_trunk.png: $(call hashes,scripts/trunk_picture.py scripts/drawing.py scripts/eco_picture.py \
        $(TOP12_TOP)/final.def $(TOP12_TOP)/reports/trunk_nets.txt)
	python3 scripts/trunk_picture.py --def $(TOP12_TOP)/final.def $(TOP12_PICTURE_LEF) \
	    --nets $(TOP12_TOP)/reports/trunk_nets.txt --out $@

# The routed top's spare clusters, outlined and numbered, with the area within 200 um of them. The
# target copies it to runs/top12_spare_clusters.png, which is committed.
$(TOP12_TOP)/picture_spares.png: $(call hashes,scripts/spare_picture.py scripts/drawing.py scripts/eco_picture.py $(TOP12_TOP)/final.def)
	python3 scripts/spare_picture.py --def $(TOP12_TOP)/final.def $(TOP12_PICTURE_LEF) --out $@

top12-place: $(TOP12_TOP)/6_dpl.odb
top12-cts: $(TOP12_TOP)/7_cts.odb
top12-route: $(TOP12_TOP)/final.odb
top12: $(TOP12_TOP)/final.gds
top12-picture: $(TOP12_TOP)/picture.png $(TOP12_TOP)/picture_TopMetal1.png
top12-trunk-picture: $(TOP12_TOP)/picture_trunk.png
	cp $< runs/top12_clock_trunk.png
top12-spare-picture: $(TOP12_TOP)/picture_spares.png
	cp $< runs/top12_spare_clusters.png

.PHONY: top12 top12-pins top12-place top12-cts top12-route top12-picture top12-trunk-picture top12-spare-picture


# SPARE CELLS
include spares.mk


# CLOCK FIGURES
include clockfig.mk


# CHECKS OF THE ROUTED TOP
# The released checks read the top of TOP_BUILD, which is this build. The floorplan check takes the
# power grid's database as the start, ahead of the trunk's cells and the spare clusters.
check-floorplan-top12: $(TOP12_TOP)/6_dpl.def $(TOP12_TOP)/3_pdn.def
	python3 scripts/check_floorplan.py jtr_top --placed $(TOP12_TOP)/6_dpl.def --start $(TOP12_TOP)/3_pdn.def

.PHONY: check-floorplan-top12

# SIGN-OFF
