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

# The ECO's own faults patch the patched copy and stand beside the 1.2 cases, so the comparison of the
# folded 1.2 sources with release 1.1's patched copy takes them as added by this release.
FOLD_LATER := tests/cases/faults/top13_hold_one_antenna.patch tests/cases/faults/top13_hold_wrong_bit.patch

top13-src: $(TOP13_SRC)/applied.txt

# Four-state runs of the patched bench on the patched RTL: every run, hold after integral as sign-off
# runs it, and the reset check.
TOP13_SIM := SIM_FILES=$(TOP13_SRC)/sim.f
top13-sim: $(TOP13_SRC)/applied.txt
	$(MAKE) --no-print-directory sim $(TOP13_SIM) SIM_DIR=$(TOP13)/tb/four_state SIM_TESTS="$(SIM_TESTS) integral hold integral+hold"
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
# The same script and constraints as the 1.2 top, with the operators built as the 1.2 synthesis
# built them, which the proof against the 1.2 layout needs. It is the sign-off's files.synth, and the
# plan's table of the logic to change is read against it.
$(TOP13)/synth/jtr_top.v: $(call hashes,$(TOP13_RTL) tools/synth.tcl constraints/jtr_top_func.sdc $(TOP12)/synth/choices.txt)
	$(call run_logged,SYNTH_LIKE=$(TOP12)/synth/choices.txt $(SYNTHESIZE) jtr_top $(TOP13)/synth $(TOP13_RTL),$(TOP13)/logs/synth.log)
	@python3 scripts/netlist_stats.py $@ | tee $(TOP13)/synth/summary.txt

top13-synth: $(TOP13)/synth/jtr_top.v

.PHONY: top13-synth


# PLAN
# The logic to change, read from the patched synthesis against the routed 1.2 netlist, and the spare
# cells and nets that take it. The edit list and the plan's table are generated and committed, and
# the build fails when the 1.2 top that make rebuilds no longer gives the same list.
ECO2_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(VIEWS)/jtr_path_slow.lib
ECO2_EDITS := flow/top13/edits.txt
ECO2_TABLE := doc/eco2_table.rst
eco2_plan = python3 scripts/eco2_plan.py --netlist $(TOP12_TOP)/final.v --def $(TOP12_TOP)/final.def \
    $(addprefix --liberty ,$(ECO2_LIBERTY)) --chains $(TOP12_TOP)/reports/scan_chains.txt --edits $(1) --table $(2)
eco_table = python3 scripts/eco_table.py --released $(TOP12_TOP)/final.v --patched $(TOP13)/synth/jtr_top.v \
    $(addprefix --liberty ,$(ECO2_LIBERTY))

# The synthesis comparison, with no edits: the registers whose next state changes.
$(TOP13)/plan/difference.txt: $(call hashes,scripts/eco_table.py $(TOP12_TOP)/final.v $(TOP13)/synth/jtr_top.v)
	@mkdir -p $(@D)
	$(eco_table) --out $@ > /dev/null

# The edit list applied to the 1.2 netlist must give the patched synthesis's next states.
$(TOP13)/plan/screen.txt: $(call hashes,scripts/eco_table.py $(TOP12_TOP)/final.v $(TOP13)/synth/jtr_top.v $(ECO2_EDITS))
	@mkdir -p $(@D)
	$(eco_table) --edits $(ECO2_EDITS) --out $@ | tail -1

$(TOP13)/plan/edits.txt: $(call hashes,scripts/eco2_plan.py scripts/eco_table.py $(TOP12_TOP)/final.v $(TOP12_TOP)/final.def \
        $(TOP12_TOP)/reports/scan_chains.txt $(ECO2_EDITS) $(ECO2_TABLE))
	@mkdir -p $(@D)
	$(call eco2_plan,$@,$(TOP13)/plan/table.rst) > $(TOP13)/plan/plan.log
	@cmp -s $@ $(ECO2_EDITS) && cmp -s $(TOP13)/plan/table.rst $(ECO2_TABLE) \
	    || { echo "top13-plan: the 1.2 top gives another edit list or table than the committed ones (make top13-plan-write)"; rm -f $@; exit 1; }

top13-plan: $(TOP13)/plan/edits.txt $(TOP13)/plan/difference.txt $(TOP13)/plan/screen.txt
	@grep -c "^changed\|^added" $(TOP13)/plan/difference.txt | sed 's/^/top13-plan: next states that differ from 1.2: /'

top13-plan-write: $(TOP12_TOP)/final.def
	$(call eco2_plan,$(ECO2_EDITS),$(ECO2_TABLE))

.PHONY: top13-plan top13-plan-write


# THE ECO STAGE
# On the routed 1.2 database: the spare pins leave their ties for the nets of the edit list, the new
# register joins its scan chain, and only the nets whose pins changed are routed again.
TOP13_LAYOUT = FLOW_BLOCK=jtr_top FLOW_VARIANT=top13 $(LAYOUT_RUN)
TOP13_COMMON := $(TOP12_COMMON) flow/top12/route.tcl flow/jtr_top/route.tcl

$(TOP13_TOP)/1_eco.odb: $(call hashes,flow/top13/eco.tcl $(ECO2_EDITS) $(TOP12_TOP)/final.odb $(TOP12_TOP)/reports/scan_chains.txt $(TOP13_COMMON)) \
        $(TOP13)/plan/edits.txt
	$(call run_logged,ECO_START=$(TOP12_TOP)/final.odb ECO_EDITS=$(ECO2_EDITS) ECO_CHAINS=$(TOP12_TOP)/reports/scan_chains.txt \
	    $(TOP13_LAYOUT) flow/top13/eco.tcl,$(TOP13_TOP)/logs/1_eco.log)
$(TOP13_TOP)/1_eco.def $(TOP13_TOP)/reports/connected.v $(TOP13_TOP)/reports/scan_chains.txt: $(TOP13_TOP)/1_eco.odb

$(TOP13_TOP)/final.odb: $(call hashes,flow/stages/final.tcl $(TOP13_COMMON) $(TOP13_TOP)/1_eco.odb)
	$(call run_logged,FLOW_FINAL_STAGE=1_eco $(TOP13_LAYOUT) flow/stages/final.tcl,$(TOP13_TOP)/logs/final.log)
$(TOP13_TOP)/final.def $(TOP13_TOP)/final.v $(foreach corner,$(CORNERS),$(TOP13_TOP)/final_$(corner).spef): $(TOP13_TOP)/final.odb

# GDS
$(TOP13_TOP)/final.gds: $(call hashes,$(TOP13_TOP)/final.def build/jtr_path/final.gds $(VIEWS)/jtr_path.lef flow/lib/stream_gds.py)
	$(call run_logged,$(subst build/jtr_top/,$(TOP13_TOP)/,$(call stream,jtr_top,$(VIEWS)/jtr_path.lef,build/jtr_path/final.gds)),$(TOP13_TOP)/logs/gds.log)

top13-route: $(TOP13_TOP)/final.odb
top13: $(TOP13_TOP)/final.gds

.PHONY: top13 top13-route


# SPARE CELLS AFTER THE ECO
# The used spare pins must be on the nets of the edit list, every other spare pin on its tie or open,
# and the complete clusters left and their reach are reported.
TOP13_SPARE_CELLS := $(TOP13)/flow/spare_cells.txt
TOP13_SPARE_SELFTEST := $(TOP13)/flow/selftest

$(TOP13_SPARE_CELLS): $(call hashes,scripts/spare_coverage.py $(TOP13_TOP)/final.def $(ECO2_EDITS))
	@mkdir -p $(@D)
	@$(call spare_coverage,$(TOP13_TOP)/final.def,$@,--used $(ECO2_EDITS)) > /dev/null 2>&1 || true
	@grep -q "^spare-cells: \(PASS\|FAIL\)" $@ 2>/dev/null || { echo "spare-cells: no verdict"; exit 1; }

top13-spare-cells: $(TOP13_SPARE_CELLS)
	@grep -v "^spare_[0-9]* at " $<
	@grep -q "^spare-cells: PASS" $<

# $(call spare_used_case,CASE,WHAT,FAILURE,EDITS): the spoilt DEF or edit list must fail as named.
define spare_used_case
	@if $(call spare_coverage,$(TOP13_SPARE_SELFTEST)/$(1).def,$(TOP13_SPARE_SELFTEST)/$(1).txt,--used $(4)) > $(TOP13_SPARE_SELFTEST)/$(1).log 2>&1; then \
	    tail -3 $(TOP13_SPARE_SELFTEST)/$(1).txt; echo "selftest: spare-cells passed the $(2)"; exit 1; \
	fi
	@grep "^FAIL $(3)" $(TOP13_SPARE_SELFTEST)/$(1).txt && test "$$(grep -c '^FAIL' $(TOP13_SPARE_SELFTEST)/$(1).txt)" = 1 \
	    || { grep "^FAIL" $(TOP13_SPARE_SELFTEST)/$(1).txt; echo "selftest: spare-cells failed the $(2) for another reason"; exit 1; }
endef

# The readback mux's select left unconnected, a spare that the list does not name driving a net, and
# an edit list that names a cell the DEF does not hold.
top13-spare-cells-selftest: $(TOP13_SPARE_CELLS)
	@mkdir -p $(TOP13_SPARE_SELFTEST)
	sed 's/( spare_12_mux S )//' $(TOP13_TOP)/final.def > $(TOP13_SPARE_SELFTEST)/used_open.def
	python3 scripts/spoil_spares.py --def $(TOP13_TOP)/final.def --connect spare_05_nand0/Y u_regfile.run --out $(TOP13_SPARE_SELFTEST)/unlisted.def
	cp $(TOP13_TOP)/final.def $(TOP13_SPARE_SELFTEST)/unknown.def
	sed 's/spare_17_mux/spare_47_mux/' $(ECO2_EDITS) > $(TOP13_SPARE_SELFTEST)/unknown_edits.txt
	$(call spare_used_case,used_open,open readback select,1 used spare pin not as the edit list says: spare_12_mux/S on no net,$(ECO2_EDITS))
	$(call spare_used_case,unlisted,unlisted spare driving a net,1 spare output connected: spare_05_nand0/Y drives u_regfile.run,$(ECO2_EDITS))
	$(call spare_used_case,unknown,edit list with an unknown cell,cannot run: the edit list names spare_47_mux,$(TOP13_SPARE_SELFTEST)/unknown_edits.txt)
	@echo "selftest: spare-cells rejected the open used pin, the unlisted spare and the unknown cell"

.PHONY: top13-spare-cells top13-spare-cells-selftest


# FLAT TIMING OF THE 1.3 TOP
# The flat timing check of the routed 1.3 top with the paths of the HOLD register, which the edit
# list's register line names.
TOP13_HOLD_REGISTER := $(firstword $(shell sed -n 's/^register //p' $(ECO2_EDITS)))
TOP13_FLAT := $(MAKE) --no-print-directory TOP_BUILD=$(TOP13_TOP) HOLD_REGISTER=$(TOP13_HOLD_REGISTER)

top13-flat-timing:
	@test -n "$(TOP13_HOLD_REGISTER)" || { echo "top13-flat-timing: $(ECO2_EDITS) has no register line"; exit 1; }
	$(TOP13_FLAT) flat-timing

top13-flat-timing-selftest:
	@test -n "$(TOP13_HOLD_REGISTER)" || { echo "top13-flat-timing-selftest: $(ECO2_EDITS) has no register line"; exit 1; }
	$(TOP13_FLAT) flat-timing-selftest read-path-selftest hold-paths-selftest

.PHONY: top13-flat-timing top13-flat-timing-selftest


# PICTURES
# The changed region of the routed top with the used spare cells, the other spares and the nets that
# the ECO routed again, and the whole top's spare clusters with the used cells marked. The targets copy
# them to runs/eco2_changed_region.png and runs/top13_spare_clusters.png, which are committed.
$(TOP13_TOP)/picture_eco.png: $(call hashes,scripts/eco2_picture.py scripts/drawing.py scripts/eco_picture.py scripts/def_wires.py \
        $(TOP12_TOP)/final.def $(TOP13_TOP)/final.def $(ECO2_EDITS))
	python3 scripts/eco2_picture.py --before $(TOP12_TOP)/final.def --after $(TOP13_TOP)/final.def $(TOP12_PICTURE_LEF) \
	    --edits $(ECO2_EDITS) --out $@

$(TOP13)/plan/used.txt: $(ECO2_EDITS)
	@mkdir -p $(@D)
	sed -n 's/^connect \([^ ]*\) .*/\1/p' $< | sort -u > $@

$(TOP13_TOP)/picture_spares.png: $(call hashes,scripts/spare_picture.py scripts/drawing.py scripts/eco_picture.py $(TOP13_TOP)/final.def) \
        $(TOP13)/plan/used.txt
	python3 scripts/spare_picture.py --def $(TOP13_TOP)/final.def $(TOP12_PICTURE_LEF) --used $(TOP13)/plan/used.txt --out $@

top13-picture: $(TOP13_TOP)/picture_eco.png $(TOP13_TOP)/picture_spares.png
	cp $(TOP13_TOP)/picture_eco.png runs/eco2_changed_region.png
	cp $(TOP13_TOP)/picture_spares.png runs/top13_spare_clusters.png

# The ECO's masks: signal wire and vias by layer before and after, over the nets that changed.
top13-masks: $(TOP12_TOP)/final.def $(TOP13_TOP)/final.def
	python3 scripts/def_wires.py --before $(TOP12_TOP)/final.def --after $(TOP13_TOP)/final.def --list

.PHONY: top13-picture top13-masks
