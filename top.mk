# THE TOP
# Laid out from its floorplan, with the pins of every release, a clock trunk laid out by plan and
# clusters of spare cells. The partition stands in four places as its views.
TOP_DIR := build/jtr_top
TOP_STAGES := 1_floorplan 2_scan 3_pdn 3_trunk 4_gpl 5_repair 6_dpl 7_cts 8_grt 9_route 10_eco 11_shift
TOP_LAYOUT = FLOW_BLOCK=jtr_top $(LAYOUT_RUN)
TOP_COMMON := $(call common_inputs,jtr_top)

$(eval $(call synthesis,jtr_top))
$(TOP_DIR)/synth/choices.txt: $(TOP_DIR)/synth/jtr_top.v

top_inputs.1_floorplan = $(TOP_DIR)/synth/jtr_top.v flow/jtr_top/floorplan.tcl flow/jtr_top/pins.txt \
    flow/lib/tracks.tcl flow/lib/blockages.tcl flow/lib/check_macros.tcl
top_inputs.2_scan = $(TOP_DIR)/1_floorplan.odb
top_inputs.3_pdn = $(TOP_DIR)/2_scan.odb flow/jtr_top/pdn.tcl flow/lib/check_supplies.tcl flow/jtr_top/routing_blockages.tcl
top_inputs.3_trunk = $(TOP_DIR)/3_pdn.odb flow/jtr_top/trunk.tcl
top_inputs.4_gpl = $(TOP_DIR)/3_trunk.odb flow/lib/scan_chains.tcl flow/jtr_top/placement.tcl flow/jtr_top/scan.tcl \
    flow/jtr_top/spares.tcl flow/jtr_top/loops.tcl
top_inputs.5_repair = $(TOP_DIR)/4_gpl.odb
top_inputs.6_dpl = $(TOP_DIR)/5_repair.odb flow/lib/check_macros.tcl flow/lib/check_supplies.tcl flow/jtr_top/antennas.tcl
top_inputs.7_cts = $(TOP_DIR)/6_dpl.odb flow/jtr_top/clock.tcl flow/jtr_top/balance.tcl flow/jtr_top/loops.tcl \
    build/jtr_path/reports/boundary_offset.txt
top_inputs.8_grt = $(TOP_DIR)/7_cts.odb flow/jtr_top/route.tcl
top_inputs.9_route = $(TOP_DIR)/8_grt.odb flow/jtr_top/route.tcl
top_inputs.10_eco = $(TOP_DIR)/9_route.odb flow/jtr_top/route.tcl flow/jtr_top/eco.tcl flow/jtr_top/balance.tcl \
    build/jtr_path/reports/boundary_offset.txt flow/lib/eco_route.tcl
top_inputs.11_shift = $(TOP_DIR)/10_eco.odb flow/jtr_top/route.tcl constraints/jtr_top_shift.sdc flow/lib/eco_route.tcl

# Placement opens the trunk stage's database in place of the power grid's.
top_start.4_gpl := FLOW_START=3_trunk

define top_stage
$(TOP_DIR)/$(1).odb: $(call hashes,flow/stages/$(1).tcl $(TOP_COMMON) $(top_inputs.$(1)))
	$$(call run_logged,$(top_start.$(1)) $(TOP_LAYOUT) flow/stages/$(1).tcl,$(TOP_DIR)/logs/$(1).log)
$(TOP_DIR)/$(1).def: $(TOP_DIR)/$(1).odb
endef
$(foreach step,$(TOP_STAGES),$(eval $(call top_stage,$(step))))

# FINAL LAYOUT
# Hold in the shift mode is repaired last, on the function mode's routed ECO.
final_stage.jtr_top := 11_shift
$(eval $(call final,jtr_top))

# GDS
# The partition's GDS goes in whole.
$(TOP_DIR)/final.gds: $(call hashes,$(TOP_DIR)/final.def build/jtr_path/final.gds $(VIEWS)/jtr_path.lef flow/lib/stream_gds.py)
	$(call run_logged,$(call stream,jtr_top,$(VIEWS)/jtr_path.lef,build/jtr_path/final.gds),$(TOP_DIR)/logs/gds.log)

# PICTURES
# The routed top, its TopMetal1 alone, the clock trunk on the floorplan and the spare clusters. The
# last two are copied into runs/ for a record.
$(TOP_DIR)/picture_TopMetal1.png: $(call hashes,flow/lib/picture_layer.tcl flow/lib/picture_legend.tcl flow/lib/common.tcl) $(TOP_DIR)/final.def
	$(call run_logged,FLOW_BLOCK=jtr_top FLOW_PICTURE_LAYER=TopMetal1 $(VIEW_RUN) flow/lib/picture_layer.tcl,$(TOP_DIR)/logs/picture_TopMetal1.log)

$(TOP_DIR)/reports/trunk_nets.txt: $(TOP_DIR)/3_trunk.odb ;

TOP_PICTURE_LEF := $(addprefix --lef ,$(wordlist 2,3,$(KIT_LEF)) $(VIEWS)/jtr_path.lef)
$(TOP_DIR)/picture_trunk.png: $(call hashes,scripts/trunk_picture.py scripts/drawing.py scripts/eco_picture.py \
        $(TOP_DIR)/final.def $(TOP_DIR)/reports/trunk_nets.txt)
	python3 scripts/trunk_picture.py --def $(TOP_DIR)/final.def $(TOP_PICTURE_LEF) \
	    --nets $(TOP_DIR)/reports/trunk_nets.txt --out $@

$(TOP_DIR)/picture_spares.png: $(call hashes,scripts/spare_picture.py scripts/drawing.py scripts/eco_picture.py $(TOP_DIR)/final.def)
	python3 scripts/spare_picture.py --def $(TOP_DIR)/final.def $(TOP_PICTURE_LEF) --out $@

top-picture: $(TOP_DIR)/picture.png $(TOP_DIR)/picture_TopMetal1.png
top-trunk-picture: $(TOP_DIR)/picture_trunk.png
	cp $< runs/top_clock_trunk.png
top-spare-picture: $(TOP_DIR)/picture_spares.png
	cp $< runs/top_spare_clusters.png

.PHONY: top-picture top-trunk-picture top-spare-picture


# SPARE CELLS
include spares.mk

# CLOCK FIGURES
include clockfig.mk

# FLOORPLAN AGAINST RELEASE 1.3
# Release 1.3's own scripts make its top's floorplan again from its commit, and the routed top must
# keep that outline, every signal pin's shape and place, and the partitions' and SRAMs' places.
REL13_COMMIT := c8a4be7
REL13 := build/rel13
REL13_FLOORPLAN := $(REL13)/src/build/top12/jtr_top/1_floorplan.def
compare_floorplans = python3 scripts/compare_floorplans.py --reference $(REL13_FLOORPLAN) --layout $(1) \
    --label "the 1.3 floorplan of commit $(REL13_COMMIT)"

$(REL13)/exported.txt:
	@git cat-file -e $(REL13_COMMIT)^{commit} 2>/dev/null \
	    || { echo "rel13: commit $(REL13_COMMIT) of release 1.3 is not in this clone"; exit 1; }
	@rm -rf $(REL13)/src
	@mkdir -p $(REL13)/src
	git archive $(REL13_COMMIT) | tar -x -C $(REL13)/src
	@git rev-parse $(REL13_COMMIT) > $@

$(REL13_FLOORPLAN): $(REL13)/exported.txt
	$(call run_logged,(cd $(REL13)/src && env -u MAKEFLAGS -u MFLAGS make build/top12/jtr_top/1_floorplan.def),$(REL13)/logs/floorplan.log)

check-floorplan-1.3: $(REL13_FLOORPLAN) $(TOP_DIR)/final.def
	$(call compare_floorplans,$(TOP_DIR)/final.def)

# The check must reject a routed top with aclk_en moved one track (0.48 um) along the north edge.
check-floorplan-1.3-selftest: $(REL13_FLOORPLAN) $(TOP_DIR)/final.def
	@mkdir -p $(TOP_RESULTS)/flow/selftest
	perl -pe 'if (/^    - aclk_en / .. /;/) { s/\+ PLACED \( (\d+) /"+ PLACED ( " . ($$1 + 480) . " "/e }' $(TOP_DIR)/final.def \
	    > $(TOP_RESULTS)/flow/selftest/moved_pin.def
	@if $(call compare_floorplans,$(TOP_RESULTS)/flow/selftest/moved_pin.def) > $(TOP_RESULTS)/flow/selftest/moved_pin.log 2>&1; then \
	    cat $(TOP_RESULTS)/flow/selftest/moved_pin.log; echo "selftest: the comparison passed a moved aclk_en"; exit 1; \
	fi
	@grep "^FAIL pin aclk_en: shape or place differs" $(TOP_RESULTS)/flow/selftest/moved_pin.log \
	    || { cat $(TOP_RESULTS)/flow/selftest/moved_pin.log; echo "selftest: the comparison failed the moved pin for another reason"; exit 1; }
	@echo "selftest: the comparison rejected the moved aclk_en"

.PHONY: check-floorplan-1.3 check-floorplan-1.3-selftest
