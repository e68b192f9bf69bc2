include tools/flow.mk

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

RTL := rtl/jtr_pkg.sv $(filter-out rtl/jtr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STAGES := 1_floorplan 2_scan 3_pdn 4_gpl 5_repair 6_dpl 7_cts 8_grt 9_route 10_eco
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

# Stamps named only through a pattern rule would count as intermediate and be deleted.
.PRECIOUS: $(HASH)/%.sha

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
$(eval $(call synthesis,jtr_path))

# LAYOUT STAGES
common_inputs = flow/lib/common.tcl flow/$(1)/setup.tcl constraints/$(1)_func.sdc tools/layout_hooks.tcl \
    $(if $(filter jtr_top,$(1)),$(VIEWS)/jtr_path.lef $(foreach corner,$(CORNERS),$(VIEWS)/jtr_path_$(corner).lib))
stage_inputs.1_floorplan = build/$(1)/synth/$(1).v flow/$(1)/floorplan.tcl flow/lib/tracks.tcl flow/lib/blockages.tcl \
    flow/lib/check_macros.tcl
stage_inputs.2_scan = build/$(1)/1_floorplan.odb
stage_inputs.3_pdn = build/$(1)/2_scan.odb flow/$(1)/pdn.tcl flow/lib/check_supplies.tcl $(wildcard flow/$(1)/routing_blockages.tcl)
stage_inputs.4_gpl = build/$(1)/3_pdn.odb flow/lib/scan_chains.tcl flow/$(1)/placement.tcl flow/$(1)/scan.tcl
stage_inputs.5_repair = build/$(1)/4_gpl.odb
stage_inputs.6_dpl = build/$(1)/5_repair.odb flow/lib/check_macros.tcl flow/lib/check_supplies.tcl $(wildcard flow/$(1)/antennas.tcl)
stage_inputs.7_cts = build/$(1)/6_dpl.odb flow/$(1)/clock.tcl $(wildcard flow/$(1)/balance.tcl) $(wildcard flow/$(1)/boundary.tcl)
stage_inputs.8_grt = build/$(1)/7_cts.odb flow/$(1)/route.tcl
stage_inputs.9_route = build/$(1)/8_grt.odb flow/$(1)/route.tcl
stage_inputs.10_eco = build/$(1)/9_route.odb flow/lib/eco_route.tcl flow/$(1)/route.tcl flow/$(1)/eco.tcl $(wildcard flow/$(1)/balance.tcl) $(wildcard flow/$(1)/boundary.tcl)

define stage
build/$(1)/$(2).odb: $(call hashes,flow/stages/$(2).tcl $(call common_inputs,$(1)) $(call stage_inputs.$(2),$(1)))
	$$(call run_logged,FLOW_BLOCK=$(1) $(LAYOUT_RUN) flow/stages/$(2).tcl,build/$(1)/logs/$(2).log)
build/$(1)/$(2).def: build/$(1)/$(2).odb
endef
$(foreach step,$(STAGES),$(eval $(call stage,jtr_path,$(step))))

# FINAL LAYOUT
# The routed database that the final stage takes: the ECO's where a level needs one.
final_stage.jtr_path := 10_eco

define final
build/$(1)/final.odb: $(call hashes,flow/stages/final.tcl $(call common_inputs,$(1)) build/$(1)/$(final_stage.$(1)).odb)
	$$(call run_logged,FLOW_BLOCK=$(1) FLOW_FINAL_STAGE=$(final_stage.$(1)) $(LAYOUT_RUN) flow/stages/final.tcl,build/$(1)/logs/final.log)
build/$(1)/final.def build/$(1)/final.v $(foreach corner,$(CORNERS),build/$(1)/final_$(corner).spef): build/$(1)/final.odb
endef
$(eval $(call final,jtr_path))

# The boundary registers' offset in the partition's clock tree, which the top's clock trim reads.
build/jtr_path/reports/boundary_offset.txt: build/jtr_path/10_eco.odb ;

# GDS
# The DEF is streamed with the kit's cell and SRAM layouts; the top takes the partition's GDS whole.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEF := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
KIT_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
# The SRAM's layout has empty placeholder cells.
EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
stream = python3 flow/lib/stream_gds.py --def build/$(1)/final.def --top $(1) --out build/$(1)/final.gds \
    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map --allow-empty '$(EMPTY_CELLS)' \
    $(addprefix --lef ,$(KIT_LEF) $(2)) $(addprefix --cells ,$(KIT_GDS)) $(addprefix --block ,$(3))

build/jtr_path/final.gds: $(call hashes,build/jtr_path/final.def flow/lib/stream_gds.py)
	$(call run_logged,$(call stream,jtr_path),build/jtr_path/logs/gds.log)

# PARTITION VIEWS
# One corner a session, since several loaded corners give every view the slow clock-to-output.
# Static pattern rules, since make lets no pattern rule stand twice in one chain and every
# prerequisite here already goes through the content stamps' pattern rule.
VIEW_LIBS := $(foreach corner,$(CORNERS),$(VIEWS)/jtr_path_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(CORNERS),$(VIEWS)/jtr_path_$(corner).spef)
$(VIEW_LIBS): $(VIEWS)/jtr_path_%.lib: $(call hashes,build/jtr_path/final.odb build/jtr_path/final_%.spef flow/stages/views.tcl $(call common_inputs,jtr_path))
	$(call run_logged,FLOW_BLOCK=jtr_path FLOW_CORNER=$* $(LAYOUT_RUN) flow/stages/views.tcl,build/jtr_path/logs/views_$*.log)
$(VIEWS)/jtr_path.lef: $(VIEWS)/jtr_path_slow.lib
$(VIEWS)/jtr_path.v: build/jtr_path/final.v
	cp $< $@
$(VIEW_SPEFS): $(VIEWS)/jtr_path_%.spef: build/jtr_path/final_%.spef
	cp $< $@

# PICTURES
build/%/picture.png: $(call hashes,flow/lib/picture.tcl flow/lib/picture_legend.tcl flow/lib/common.tcl) build/%/final.def
	$(call run_logged,FLOW_BLOCK=$* FLOW_PICTURE_STAGE=final $(VIEW_RUN) flow/lib/picture.tcl,build/$*/logs/picture.log)


# FAILING ENDPOINTS OF A PLACED LEVEL
# Every failing setup endpoint of a stage, with its cell depth and its delay in cells and in wires,
# then the table by register groups: make probe-jtr_path PROBE_STAGE=4_gpl.
PROBE_STAGE ?= 5_repair
probe-%: build/%/$(PROBE_STAGE).odb
	$(call run_logged,FLOW_BLOCK=$* PROBE_STAGE=$(PROBE_STAGE) PROBE_OUT=build/$*/reports/probe_$(PROBE_STAGE).tsv \
	    $(LAYOUT_RUN) scripts/probe_endpoints.tcl,build/$*/logs/probe_$(PROBE_STAGE).log)
	python3 scripts/probe_table.py build/$*/reports/probe_$(PROBE_STAGE).tsv | tee build/$*/reports/probe_$(PROBE_STAGE).txt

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

# THE ROUTED TOP
# The checks that read the routed top take it from TOP_BUILD and write under TOP_RESULTS, so that a
# later build of the top is checked beside another (make flat-timing TOP_BUILD=build/other/jtr_top).
TOP_BUILD := build/jtr_top
TOP_RESULTS := $(patsubst %/jtr_top,%,$(TOP_BUILD))
TOP_SELFTEST := $(TOP_RESULTS)/flow/selftest

# FLAT TIMING
# Both levels' routed netlists and parasitics, one session for each mode and corner.
flat_inputs = $(1)/final.v $(VIEWS)/jtr_path.v \
    $(foreach corner,slow fast,$(1)/final_$(corner).spef $(VIEWS)/jtr_path_$(corner).spef) \
    $(foreach mode,func shift,constraints/jtr_top_$(mode).sdc)
FLAT_INPUTS := $(call flat_inputs,$(TOP_BUILD))
# The layouts serve two speed grades: GRADE=146 times them at 6.835 ns, GRADE=133 at 7.518 ns. The
# constraints take the period from CLK_PERIOD.
GRADE ?= 146
grade_period.146 := 6.835
grade_period.133 := 7.518
ifeq ($(grade_period.$(GRADE)),)
$(error GRADE is $(GRADE); the grades are 146 and 133)
endif
FLAT_DIR := $(TOP_RESULTS)/flow/flat_timing_$(GRADE)
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_DIR)/$(mode)_$(corner).rpt))

FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/flat_design.tcl scripts/partition_buses.tcl

# READ PATH
# READ_PATH=yes adds the LOOP_INTEGRAL read, from the loop integrators through the register file's read
# data and the AXI slave's read data registers to s_axi_rdata, which exists from release 1.1 on.
# READ_PATH_FROM puts other registers in the integrators' place, for a build without that read. Such a
# read is narrower, so the checker then does not ask for every bit to be timed.
READ_PATH := yes
READ_PATH_FROM := u_loop_filter.integral*
READ_PATH_OPTIONS := $(FLAT_DIR)/read_path.txt
read_path_check = $(if $(READ_PATH),--read-path $(if $(filter-out u_loop_filter.integral*,$(READ_PATH_FROM)),--read-from '$(READ_PATH_FROM)'))

# HOLD PATHS
# HOLD_REGISTER names a flop that holds CTRL.HOLD where an ECO put it, as the 1.3 top's spare flop, and
# adds its paths out to the loop update and the read data, into it, and out to the next flop of its
# scan chain. A top synthesized from the RTL has the register in its logic, timed as every other.
HOLD_REGISTER :=
HOLD_REGISTER_OPTIONS := $(FLAT_DIR)/hold_register.txt
hold_path_check = $(if $(HOLD_REGISTER),--hold-paths '$(HOLD_REGISTER)')

# An option's file changes only with the option, so that the reports are redone when it does.
$(READ_PATH_OPTIONS): FORCE
	@mkdir -p $(@D)
	@echo "read path from $(READ_PATH_FROM)" | cmp -s - $@ 2>/dev/null || echo "read path from $(READ_PATH_FROM)" > $@

$(HOLD_REGISTER_OPTIONS): FORCE
	@mkdir -p $(@D)
	@echo "hold register $(or $(HOLD_REGISTER),none)" | cmp -s - $@ 2>/dev/null || echo "hold register $(or $(HOLD_REGISTER),none)" > $@

$(FLAT_DIR)/%.rpt: $(call hashes,$(FLAT_SCRIPTS) $(FLAT_INPUTS)) $(if $(READ_PATH),$(READ_PATH_OPTIONS)) $(HOLD_REGISTER_OPTIONS)
	@mkdir -p $(@D)
	$(call run_logged,CLK_PERIOD=$(grade_period.$(GRADE)) FLAT_TOP_BUILD=$(TOP_BUILD) $(if $(READ_PATH),FLAT_READ_FROM='$(READ_PATH_FROM)') \
	    $(if $(HOLD_REGISTER),FLAT_HOLD_REGISTER='$(HOLD_REGISTER)') \
	    FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
	    $(LAYOUT_RUN) scripts/flat_timing.tcl,$(TOP_RESULTS)/flow/logs/flat_timing_$(GRADE)_$*.log)

flat-timing: $(FLAT_REPORTS)
	python3 scripts/check_flat_timing.py --period $(grade_period.$(GRADE)) $(read_path_check) $(hold_path_check) $(FLAT_REPORTS)

# $(call flat_case,NAME,REPORTS,FAILURE): the checker must reject the spoilt reports, and for the spoilt part.
define flat_case
	@if python3 scripts/check_flat_timing.py --period $(grade_period.$(GRADE)) $(read_path_check) $(hold_path_check) $(2) > $(TOP_SELFTEST)/flat_$(1).log 2>&1; then \
	    cat $(TOP_SELFTEST)/flat_$(1).log; echo "selftest: the checker passed a report with a spoilt $(1)"; exit 1; \
	fi
	@grep "^FAIL .*$(3)" $(TOP_SELFTEST)/flat_$(1).log \
	    || { cat $(TOP_SELFTEST)/flat_$(1).log; echo "selftest: the checker failed the spoilt $(1) for another reason"; exit 1; }
endef

# A missed skew limit, a missing hold line, a negative boundary slack at either corner, a long exchange route,
# a missing bus route section and a long bus route between partitions.
flat-timing-selftest: $(FLAT_REPORTS)
	@mkdir -p $(TOP_SELFTEST)
	sed 's/^skew u_path2: [0-9.]* ns/skew u_path2: 0.151 ns/' $< > $(TOP_SELFTEST)/func_slow_skew.rpt
	sed '/^hold:/d' $< > $(TOP_SELFTEST)/func_slow_section.rpt
	sed 's/^\(boundary setup u_path1 exchange_out: slack \)[0-9.]*/\1-0.012/' $< > $(TOP_SELFTEST)/func_slow_boundary.rpt
	sed 's/^\(boundary hold u_path3 stream: slack \)[0-9.]*/\1-0.004/' $(word 2,$(FLAT_REPORTS)) > $(TOP_SELFTEST)/func_fast_hold.rpt
	sed 's/^\(exchange u_path2: longest route \)[0-9.]*/\13.912/' $< > $(TOP_SELFTEST)/func_slow_route.rpt
	sed '/^BUS ROUTES$$/,/^WORST SETUP ENDPOINTS$$/{/^WORST SETUP ENDPOINTS$$/!d}' $< > $(TOP_SELFTEST)/func_slow_bus_section.rpt
	sed 's/^\(bus u_path1 exchange_in: longest route \)[0-9.]*/\13.705/' $< > $(TOP_SELFTEST)/func_slow_bus_route.rpt
	$(call flat_case,skew,$(TOP_SELFTEST)/func_slow_skew.rpt $(wordlist 2,4,$(FLAT_REPORTS)),u_path2 interface skew 0.151)
	$(call flat_case,section,$(TOP_SELFTEST)/func_slow_section.rpt $(wordlist 2,4,$(FLAT_REPORTS)),no hold line)
	$(call flat_case,boundary,$(TOP_SELFTEST)/func_slow_boundary.rpt $(wordlist 2,4,$(FLAT_REPORTS)),u_path1 exchange_out setup slack -0.012)
	$(call flat_case,hold,$< $(TOP_SELFTEST)/func_fast_hold.rpt $(wordlist 3,4,$(FLAT_REPORTS)),u_path3 stream hold slack -0.004)
	$(call flat_case,route,$(TOP_SELFTEST)/func_slow_route.rpt $(wordlist 2,4,$(FLAT_REPORTS)),u_path2 longest exchange route 3.912)
	$(call flat_case,bus_section,$(TOP_SELFTEST)/func_slow_bus_section.rpt $(wordlist 2,4,$(FLAT_REPORTS)),no BUS ROUTES section)
	$(call flat_case,bus_route,$(TOP_SELFTEST)/func_slow_bus_route.rpt $(wordlist 2,4,$(FLAT_REPORTS)),u_path1 exchange_in bus route 3.705)
	@echo "selftest: the checker rejected the spoilt skew, section, boundary, hold, route, bus section and bus route"

# The read path's section removed, a line that does not parse, a negative setup slack into the read data
# registers at slow and a negative hold slack out at s_axi_rdata at fast. Needs READ_PATH=yes.
read-path-selftest: $(FLAT_REPORTS)
	@test -n "$(READ_PATH)" || { echo "read-path-selftest: READ_PATH is not set, so the reports hold no read path"; exit 1; }
	@mkdir -p $(TOP_SELFTEST)
	sed '/^READ PATH$$/,/^\(HOLD PATHS\|WORST SETUP ENDPOINTS\)$$/{/^\(HOLD PATHS\|WORST SETUP ENDPOINTS\)$$/!d}' $< \
	    > $(TOP_SELFTEST)/func_slow_read_section.rpt
	sed '/^read hold u_regfile/s/ endpoints/ bits/' $< > $(TOP_SELFTEST)/func_slow_read_line.rpt
	sed 's/^\(read setup [^ ]* to u_regfile\.ack_rdata\*: slack \)[0-9.]*/\1-0.021/' $< > $(TOP_SELFTEST)/func_slow_read_setup.rpt
	sed 's/^\(read hold u_axi_slave\.s_axi_rdata\* to s_axi_rdata\*: slack \)[0-9.]*/\1-0.003/' $(word 2,$(FLAT_REPORTS)) \
	    > $(TOP_SELFTEST)/func_fast_read_hold.rpt
	$(call flat_case,read_section,$(TOP_SELFTEST)/func_slow_read_section.rpt $(wordlist 2,4,$(FLAT_REPORTS)),no READ PATH section)
	$(call flat_case,read_line,$(TOP_SELFTEST)/func_slow_read_line.rpt $(wordlist 2,4,$(FLAT_REPORTS)),unparsed line in READ PATH: 'read hold u_regfile)
	$(call flat_case,read_setup,$(TOP_SELFTEST)/func_slow_read_setup.rpt $(wordlist 2,4,$(FLAT_REPORTS)),read setup .* to u_regfile.ack_rdata\* slack -0.021)
	$(call flat_case,read_hold,$< $(TOP_SELFTEST)/func_fast_read_hold.rpt $(wordlist 3,4,$(FLAT_REPORTS)),read hold u_axi_slave.s_axi_rdata\* to s_axi_rdata\* slack -0.003)
	@echo "selftest: the checker rejected the read path's missing section, unparsed line, negative setup and negative hold"

# A hold register line removed, a line that does not parse, a segment left untimed, a negative setup slack
# to the loop update at slow and a negative hold slack into the register at fast. Needs HOLD_REGISTER.
hold-paths-selftest: $(FLAT_REPORTS)
	@test -n "$(HOLD_REGISTER)" || { echo "hold-paths-selftest: HOLD_REGISTER is not set, so the reports hold no hold paths"; exit 1; }
	@mkdir -p $(TOP_SELFTEST)
	sed '/^HOLD PATHS$$/,/^WORST SETUP ENDPOINTS$$/{/^hold to readback: /d}' $(word 2,$(FLAT_REPORTS)) > $(TOP_SELFTEST)/func_fast_hold_line.rpt
	sed '/^HOLD PATHS$$/,/^WORST SETUP ENDPOINTS$$/s/^\(setup to scan successor: \).*/\1untimed at 1 endpoints/' $< \
	    > $(TOP_SELFTEST)/func_slow_hold_untimed.rpt
	sed '/^HOLD PATHS$$/,/^WORST SETUP ENDPOINTS$$/s/^\(hold to update: .*\) endpoints,/\1 registers,/' $< > $(TOP_SELFTEST)/func_slow_hold_parse.rpt
	sed '/^HOLD PATHS$$/,/^WORST SETUP ENDPOINTS$$/s/^\(setup to update: slack \)[0-9.]*/\1-0.015/' $< > $(TOP_SELFTEST)/func_slow_hold_setup.rpt
	sed '/^HOLD PATHS$$/,/^WORST SETUP ENDPOINTS$$/s/^\(hold into register: slack \)[0-9.]*/\1-0.006/' $(lastword $(FLAT_REPORTS)) \
	    > $(TOP_SELFTEST)/shift_fast_hold_hold.rpt
	$(call flat_case,hold_line,$< $(TOP_SELFTEST)/func_fast_hold_line.rpt $(wordlist 3,4,$(FLAT_REPORTS)),HOLD PATHS lacks hold to readback$$)
	$(call flat_case,hold_parse,$(TOP_SELFTEST)/func_slow_hold_parse.rpt $(wordlist 2,4,$(FLAT_REPORTS)),unparsed line in HOLD PATHS: 'hold to update: )
	$(call flat_case,hold_untimed,$(TOP_SELFTEST)/func_slow_hold_untimed.rpt $(wordlist 2,4,$(FLAT_REPORTS)),$(HOLD_REGISTER) setup to scan successor is untimed)
	$(call flat_case,hold_setup,$(TOP_SELFTEST)/func_slow_hold_setup.rpt $(wordlist 2,4,$(FLAT_REPORTS)),$(HOLD_REGISTER) setup to update slack -0.015)
	$(call flat_case,hold_hold,$(wordlist 1,3,$(FLAT_REPORTS)) $(TOP_SELFTEST)/shift_fast_hold_hold.rpt,$(HOLD_REGISTER) hold into register slack -0.006)
	@echo "selftest: the checker rejected the hold register's missing line, unparsed line, untimed segment, negative setup and negative hold"

# GENERATED RECORDS
# The build that a record names in its first line. Name it on the command line where the build is
# older than the checkout. The timing records also name the top they read, that of TOP_BUILD.
RECORD_BUILD ?= the build of checkout $(shell git describe --always --dirty --abbrev=7)
RECORD_LAYOUTS = $(TOP_BUILD) and build/jtr_path, $(RECORD_BUILD)

# PATH RECORD
# Each level alone and the flat block, in both modes, setup at slow and hold at fast, and the flat block
# again at a clock 10% faster. A session file is named LEVEL-MODE-CORNER.
PATH_RECORD := build/flow/path_record
FASTER_PERIOD := 6.214                   # a clock 10% faster than the 146.3 MHz grade (6.835 / 1.1)
RECORD_SCRIPTS := scripts/path_record.tcl scripts/flat_design.tcl flow/lib/common.tcl flow/jtr_path/setup.tcl \
    flow/jtr_top/setup.tcl tools/layout_hooks.tcl
RECORD_INPUTS := build/jtr_path/final.odb $(TOP_BUILD)/final.odb $(VIEWS)/jtr_path.lef \
    $(foreach corner,slow fast,build/jtr_path/final_$(corner).spef $(VIEWS)/jtr_path_$(corner).lib) \
    $(foreach mode,func shift,constraints/jtr_path_$(mode).sdc) $(FLAT_INPUTS)
RECORD_SESSIONS := $(foreach level,jtr_path jtr_top flat,$(foreach mode,func shift,$(foreach corner,slow fast,$(PATH_RECORD)/$(level)-$(mode)-$(corner).txt)))
RECORD_FASTER := $(foreach corner,slow fast,$(PATH_RECORD)/faster-$(corner).txt)

$(PATH_RECORD)/faster-%.txt: $(call hashes,$(RECORD_SCRIPTS) $(RECORD_INPUTS))
	@mkdir -p $(@D)
	$(call run_logged,RECORD_LEVEL=flat RECORD_MODE=func RECORD_CORNER=$* RECORD_PERIOD=$(FASTER_PERIOD) RECORD_OUT=$@ FLAT_TOP_BUILD=$(TOP_BUILD) \
	    $(LAYOUT_RUN) scripts/path_record.tcl,build/flow/logs/path_record_faster_$*.log)

$(PATH_RECORD)/%.txt: $(call hashes,$(RECORD_SCRIPTS) $(RECORD_INPUTS))
	@mkdir -p $(@D)
	$(call run_logged,RECORD_LEVEL=$(word 1,$(subst -, ,$*)) RECORD_MODE=$(word 2,$(subst -, ,$*)) \
	    RECORD_CORNER=$(word 3,$(subst -, ,$*)) RECORD_OUT=$@ RECORD_TOP_BUILD=$(TOP_BUILD) FLAT_TOP_BUILD=$(TOP_BUILD) \
	    $(LAYOUT_RUN) scripts/path_record.tcl,build/flow/logs/path_record_$*.log)

path-record: $(RECORD_SESSIONS) $(RECORD_FASTER)
	python3 scripts/path_record.py --sessions $(RECORD_SESSIONS) --faster $(RECORD_FASTER) --inputs $(RECORD_INPUTS) \
	    --build "$(RECORD_LAYOUTS)" --out $(PATH_RECORD)/closed_paths.rst

# BOUNDARY RECORD
# The per-placement boundary table of both grades, from the flat timing reports of each.
boundary_reports = $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_RESULTS)/flow/flat_timing_$(1)/$(mode)_$(corner).rpt))
BOUNDARY_RECORD := $(TOP_RESULTS)/flow/boundary_record.rst

boundary-record:
	$(MAKE) --no-print-directory GRADE=146 $(call boundary_reports,146)
	$(MAKE) --no-print-directory GRADE=133 $(call boundary_reports,133)
	python3 scripts/boundary_record.py --grade146 $(TOP_RESULTS)/flow/flat_timing_146 --grade133 $(TOP_RESULTS)/flow/flat_timing_133 \
	    --build "$(RECORD_LAYOUTS)" --out $(BOUNDARY_RECORD)

# A boundary line that does not parse and a report without its hold section.
boundary-record-selftest: boundary-record
	@rm -rf $(TOP_SELFTEST)/boundary && mkdir -p $(TOP_SELFTEST)/boundary/line $(TOP_SELFTEST)/boundary/section
	cp $(call boundary_reports,146) $(TOP_SELFTEST)/boundary/line
	cp $(call boundary_reports,146) $(TOP_SELFTEST)/boundary/section
	sed -i 's/^\(boundary setup u_path2 stream: slack [0-9.]*\) ns/\1 ps/' $(TOP_SELFTEST)/boundary/line/func_slow.rpt
	sed -i '/^BOUNDARY HOLD$$/,/^EXCHANGE ROUTES$$/{/^EXCHANGE ROUTES$$/!d}' $(TOP_SELFTEST)/boundary/section/shift_fast.rpt
	@for spoilt in line section; do \
	    if python3 scripts/boundary_record.py --grade146 $(TOP_SELFTEST)/boundary/$$spoilt --grade133 $(TOP_RESULTS)/flow/flat_timing_133 \
	            --build selftest --out $(TOP_SELFTEST)/boundary/$$spoilt.rst > $(TOP_SELFTEST)/boundary/$$spoilt.log 2>&1; then \
	        echo "selftest: the boundary record took a report with a spoilt $$spoilt"; exit 1; \
	    fi; \
	    cat $(TOP_SELFTEST)/boundary/$$spoilt.log; \
	done
	@grep -q "does not parse in BOUNDARY SETUP" $(TOP_SELFTEST)/boundary/line.log
	@grep -q "no BOUNDARY HOLD lines" $(TOP_SELFTEST)/boundary/section.log
	@echo "selftest: the boundary record rejected the spoilt line and the missing section"

# PARTITION VIEWS AGAINST FLAT TIMING
# The top with the partition's views and the flat top, each at both corners, in mode func.
VIEWS_CHECK := build/flow/check_views
VIEWS_CHECK_SCRIPTS := scripts/check_views.tcl scripts/flat_design.tcl scripts/partition_buses.tcl
VIEWS_CHECK_INPUTS := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(VIEWS)/jtr_path.v $(VIEWS)/jtr_path.lef \
    $(foreach corner,slow fast,$(TOP_BUILD)/final_$(corner).spef $(VIEWS)/jtr_path_$(corner).spef) constraints/jtr_top_func.sdc
VIEWS_CHECK_LIBS := $(foreach corner,slow fast,$(VIEWS)/jtr_path_$(corner).lib)
VIEWS_CHECK_SESSIONS := $(foreach timing,views flat,$(foreach corner,slow fast,$(VIEWS_CHECK)/$(timing)_$(corner).txt))
VIEWS_EXCEPTIONS := flow/jtr_path/view_exceptions.toml

# $(call views_session,TIMING,CORNER,LIBERTY,OUT,LOG)
views_session = $(call run_logged,VIEWS_TIMING=$(1) VIEWS_CORNER=$(2) VIEWS_LIBERTY=$(3) VIEWS_OUT=$(4) \
    VIEWS_TOP_BUILD=$(TOP_BUILD) FLAT_TOP_BUILD=$(TOP_BUILD) \
    $(LAYOUT_RUN) scripts/check_views.tcl,$(5))

$(VIEWS_CHECK)/%.txt: $(call hashes,$(VIEWS_CHECK_SCRIPTS) $(VIEWS_CHECK_INPUTS) $(VIEWS_CHECK_LIBS))
	@mkdir -p $(@D)
	$(call views_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(VIEWS)/jtr_path_$(word 2,$(subst _, ,$*)).lib,$@,build/flow/logs/check_views_$*.log)

# $(call check_views,VIEWS_SLOW,LIBERTY_SLOW,OUT)
check_views = python3 scripts/check_views.py --views-slow $(1) --flat-slow $(VIEWS_CHECK)/flat_slow.txt \
    --views-fast $(VIEWS_CHECK)/views_fast.txt --flat-fast $(VIEWS_CHECK)/flat_fast.txt --exceptions $(VIEWS_EXCEPTIONS) \
    --liberty $(2) $(VIEWS)/jtr_path_fast.lib --inputs $(VIEWS_CHECK_INPUTS) --build "$(RECORD_LAYOUTS)" --out $(3)

check-views: $(VIEWS_CHECK_SESSIONS) $(VIEWS_EXCEPTIONS)
	$(call check_views,$(VIEWS_CHECK)/views_slow.txt,$(VIEWS)/jtr_path_slow.lib,$(VIEWS_CHECK)/view_vs_flat.rst)

# The check must reject a slow view whose cfg_rdata[5] leaves the partition 100 ps early, on its bus alone.
check-views-selftest: $(VIEWS_CHECK_SESSIONS) $(VIEWS_EXCEPTIONS)
	@mkdir -p $(VIEWS_CHECK)/selftest
	python3 scripts/shorten_view_arc.py --liberty $(VIEWS)/jtr_path_slow.lib --pin 'cfg_rdata[5]' --by 0.1 \
	    --out $(VIEWS_CHECK)/selftest/jtr_path_slow.lib
	$(call views_session,views,slow,$(VIEWS_CHECK)/selftest/jtr_path_slow.lib,$(VIEWS_CHECK)/selftest/views_slow.txt,build/flow/logs/check_views_selftest.log)
	@if $(call check_views,$(VIEWS_CHECK)/selftest/views_slow.txt,$(VIEWS_CHECK)/selftest/jtr_path_slow.lib,$(VIEWS_CHECK)/selftest/view_vs_flat.rst) \
	        > $(VIEWS_CHECK)/selftest/check.log 2>&1; then \
	    cat $(VIEWS_CHECK)/selftest/check.log; echo "selftest: check-views passed a view with cfg_rdata[5] 100 ps early"; exit 1; \
	fi
	@grep "^FAIL" $(VIEWS_CHECK)/selftest/check.log
	@test "$$(grep -c '^FAIL' $(VIEWS_CHECK)/selftest/check.log)" = 1 \
	    && grep -q "^FAIL config_read setup at the slow corner: .* at u_path[0-3]/cfg_rdata\[5\]" $(VIEWS_CHECK)/selftest/check.log \
	    || { cat $(VIEWS_CHECK)/selftest/check.log; echo "selftest: check-views failed the early cfg_rdata[5] for another reason"; exit 1; }
	@echo "selftest: check-views rejected the view with cfg_rdata[5] 100 ps early, on config_read alone"

# PARTITION ABSTRACT
# The abstract is read alone with the technology and compared with the routed partition.
LEF_REPORT := build/flow/check_lef.txt
check_lef = LEF_TECH=$(word 1,$(KIT_LEF)) LEF_KIT="$(wordlist 2,3,$(KIT_LEF))" LEF_ROUTED=build/jtr_path/final.def \
    LEF_ABSTRACT=$(1) LEF_REPORT=$(2) $(LAYOUT_RUN) scripts/check_lef.tcl
LEF_INPUTS := $(call hashes,scripts/check_lef.tcl $(VIEWS)/jtr_path.lef build/jtr_path/final.def)

# The report stays whatever its verdict, and a run that ends without one fails here.
$(LEF_REPORT): $(LEF_INPUTS)
	@mkdir -p $(@D) build/flow/logs
	@$(call check_lef,$(VIEWS)/jtr_path.lef,$@) > build/flow/logs/check_lef.log 2>&1 || true
	@grep -q "^check-lef: " $@ 2>/dev/null || { tail -20 build/flow/logs/check_lef.log; echo "check-lef: no verdict"; exit 1; }

check-lef: $(LEF_REPORT)
	@cat $<
	@grep -q "^check-lef: PASS" $<

# TOP ABSTRACT
# The chip's physical view of the routed top, read back against the routed top by the same check.
TOP_ABSTRACT := $(TOP_BUILD)/views/jtr_top.lef
$(TOP_ABSTRACT): $(call hashes,$(TOP_BUILD)/final.odb scripts/write_top_abstract.tcl flow/lib/common.tcl)
	@mkdir -p $(@D)
	$(call run_logged,FLOW_BLOCK=jtr_top ABSTRACT_TOP=$(TOP_BUILD) ABSTRACT_LEF=$@ $(LAYOUT_RUN) scripts/write_top_abstract.tcl,$(TOP_BUILD)/logs/top_abstract.log)

# TOP TIMING MODEL, TRIAL
# The routed top's own timing model, which the hand-off does not carry, and the arcs it gives each
# group of ports (Integration notes, Release 2.0).
TOP_MODEL_TRIAL := $(TOP_RESULTS)/flow/top_model_trial
$(TOP_MODEL_TRIAL)/jtr_top_slow.lib: $(call hashes,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final_slow.spef scripts/top_model_trial.tcl \
        flow/lib/common.tcl constraints/jtr_top_func.sdc)
	@mkdir -p $(@D)
	$(call run_logged,FLOW_BLOCK=jtr_top TRIAL_TOP=$(TOP_BUILD) TRIAL_LIB=$@ $(LAYOUT_RUN) scripts/top_model_trial.tcl,$(TOP_MODEL_TRIAL)/trial.log)

top-model-trial: $(TOP_MODEL_TRIAL)/jtr_top_slow.lib
	python3 scripts/model_arcs.py --liberty $< --build "$(RECORD_LAYOUTS)" --out $(TOP_MODEL_TRIAL)/top_model_trial.rst

TOP_LEF_REPORT := build/flow/check_lef_top.txt
check_lef_top = LEF_MACRO=jtr_top LEF_TECH=$(word 1,$(KIT_LEF)) LEF_KIT="$(wordlist 2,3,$(KIT_LEF)) $(VIEWS)/jtr_path.lef" \
    LEF_ROUTED=$(TOP_BUILD)/final.def LEF_ABSTRACT=$(1) LEF_REPORT=$(2) $(LAYOUT_RUN) scripts/check_lef.tcl
TOP_LEF_INPUTS := $(call hashes,scripts/check_lef.tcl $(TOP_ABSTRACT) $(TOP_BUILD)/final.def $(VIEWS)/jtr_path.lef)

$(TOP_LEF_REPORT): $(TOP_LEF_INPUTS)
	@mkdir -p $(@D) build/flow/logs
	@$(call check_lef_top,$(TOP_ABSTRACT),$@) > build/flow/logs/check_lef_top.log 2>&1 || true
	@grep -q "^check-lef: " $@ 2>/dev/null || { tail -20 build/flow/logs/check_lef_top.log; echo "check-lef-top: no verdict"; exit 1; }

check-lef-top: $(TOP_LEF_REPORT)
	@cat $<
	@grep -q "^check-lef: PASS" $<

# $(call lef_top_case,CASE,WHAT,FAILURE): the spoilt top abstract must fail with the named failure.
define lef_top_case
	@if $(call check_lef_top,build/flow/selftest/top_$(1).lef,build/flow/selftest/top_$(1).txt) > build/flow/selftest/top_$(1).log 2>&1; then \
	    cat build/flow/selftest/top_$(1).txt; echo "selftest: check-lef-top passed the $(2)"; exit 1; \
	fi
	@grep "^FAIL $(3)" build/flow/selftest/top_$(1).txt \
	    || { tail -20 build/flow/selftest/top_$(1).log; echo "selftest: check-lef-top failed the $(2) for another reason"; exit 1; }
endef

check-lef-top-selftest: $(TOP_LEF_INPUTS)
	@mkdir -p build/flow/selftest
	awk '/^ *PIN s_axi_rdata\[7\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; pin = 0 } 1' $(TOP_ABSTRACT) \
	    > build/flow/selftest/top_moved_pin.lef
	awk '/^ *OBS$$/ { obs = 1 } obs && /LAYER Metal4 ;/ { skip = 2 } skip { skip--; next } 1' $(TOP_ABSTRACT) \
	    > build/flow/selftest/top_dropped_obstruction.lef
	awk '/^ *OBS$$/ { print; print "    LAYER TopMetal2 ;"; print "     RECT  0 0 2661.12 1663.2 ;"; next } 1' $(TOP_ABSTRACT) \
	    > build/flow/selftest/top_closed_opening.lef
	$(call lef_top_case,moved_pin,top abstract with s_axi_rdata[7] moved,pin s_axi_rdata\[7\]: shapes differ)
	$(call lef_top_case,dropped_obstruction,top abstract without its Metal4 obstruction,layer Metal4: used by the routed top)
	$(call lef_top_case,closed_opening,top abstract that obstructs TopMetal2,layer TopMetal2: listed here as an opening)
	@echo "selftest: check-lef-top rejected the moved pin, the dropped obstruction and the obstructed TopMetal2"

# $(call lef_case,CASE,WHAT,FAILURE): the spoilt abstract must fail with the named failure.
define lef_case
	@if $(call check_lef,build/flow/selftest/$(1).lef,build/flow/selftest/$(1).txt) > build/flow/selftest/$(1).log 2>&1; then \
	    cat build/flow/selftest/$(1).txt; echo "selftest: check-lef passed the $(2)"; exit 1; \
	fi
	@grep "^FAIL $(3)" build/flow/selftest/$(1).txt \
	    || { tail -20 build/flow/selftest/$(1).log; echo "selftest: check-lef failed the $(2) for another reason"; exit 1; }
endef

check-lef-selftest: $(LEF_INPUTS)
	@mkdir -p build/flow/selftest
	awk '/^ *PIN xo_iq\[3\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42; pin = 0 } 1' $(VIEWS)/jtr_path.lef \
	    > build/flow/selftest/moved_pin.lef
	awk '/^ *OBS$$/ { obs = 1 } obs && /LAYER Metal2 ;/ { skip = 2 } skip { skip--; next } 1' $(VIEWS)/jtr_path.lef \
	    > build/flow/selftest/dropped_obstruction.lef
	awk '{ print } /^ *PIN clk$$/ { print "    SHAPE ABUTMENT ;" }' $(VIEWS)/jtr_path.lef > build/flow/selftest/unknown_line.lef
	$(call lef_case,moved_pin,abstract with xo_iq[3] moved,pin xo_iq\[3\]: shapes differ)
	$(call lef_case,dropped_obstruction,abstract without its Metal2 obstruction,layer Metal2: used by the routed partition)
	$(call lef_case,unknown_line,abstract with a line it does not know,abstract line [0-9]*: unparsed)
	@echo "selftest: check-lef rejected the moved pin, the dropped obstruction and the unknown line"

# ROUTED BUSES
# The buses between the partitions and the top, and every top wire inside a partition's outline.
ifndef BUILD_COMMIT
BUILD_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null)
endif
BUS_ROUTES := $(TOP_RESULTS)/flow/bus_routes
CROSSINGS_ALLOWED := flow/jtr_top/crossings.allow
bus_routes = python3 scripts/bus_routes.py --top-def $(1) --partition-lef $(VIEWS)/jtr_path.lef $(addprefix --lef ,$(KIT_LEF)) \
    --allow $(2) --build $(BUILD_COMMIT) --table $(3).rst --summary $(3).txt
BUS_INPUTS := $(call hashes,scripts/bus_routes.py $(TOP_BUILD)/final.def $(VIEWS)/jtr_path.lef $(CROSSINGS_ALLOWED))

# The table stays whatever the crossings' verdict, and a run that ends without one fails here.
$(BUS_ROUTES).rst $(BUS_ROUTES).txt &: $(BUS_INPUTS)
	@mkdir -p $(@D) $(TOP_RESULTS)/flow/logs
	@$(call bus_routes,$(TOP_BUILD)/final.def,$(CROSSINGS_ALLOWED),$(BUS_ROUTES)) > $(TOP_RESULTS)/flow/logs/bus_routes.log 2>&1 || true
	@grep -q "^bus-routes: \(PASS\|FAIL\)" $(BUS_ROUTES).txt 2>/dev/null \
	    || { tail -20 $(TOP_RESULTS)/flow/logs/bus_routes.log; echo "bus-routes: no verdict"; exit 1; }

bus-routes: $(BUS_ROUTES).txt
	@cat $<
	@grep -q "^bus-routes: PASS" $<

# The check must reject a layout with one net's segment moved over u_path2. The crossings of the
# present layout are allowed for these runs, so that only the moved segment can fail it.
bus-routes-selftest: $(BUS_ROUTES).txt
	@mkdir -p $(TOP_SELFTEST)
	awk '/^crossing / { print $$2, $$3, $$4, "present in the layout" }' $< > $(TOP_SELFTEST)/crossings.allow
	python3 scripts/move_segment.py --def $(TOP_BUILD)/final.def --partition-lef $(VIEWS)/jtr_path.lef \
	    --net 's_axi_wdata[0]' --over u_path2 --out $(TOP_SELFTEST)/moved_segment.def
	@$(call bus_routes,$(TOP_BUILD)/final.def,$(TOP_SELFTEST)/crossings.allow,$(TOP_SELFTEST)/present) \
	    > $(TOP_SELFTEST)/present.log 2>&1 \
	    || { tail -5 $(TOP_SELFTEST)/present.log; echo "selftest: bus-routes failed the present layout with its crossings allowed"; exit 1; }
	@if $(call bus_routes,$(TOP_SELFTEST)/moved_segment.def,$(TOP_SELFTEST)/crossings.allow,$(TOP_SELFTEST)/moved) \
	        > $(TOP_SELFTEST)/moved.log 2>&1; then \
	    tail -3 $(TOP_SELFTEST)/moved.txt; echo "selftest: bus-routes passed a segment moved over u_path2"; exit 1; \
	fi
	@grep "^bus-routes: FAIL, 1 crossing not in .*(u_path2 [A-Za-z0-9]*: s_axi_wdata\[0\])" $(TOP_SELFTEST)/moved.txt \
	    || { tail -5 $(TOP_SELFTEST)/moved.log; echo "selftest: bus-routes failed the moved segment for another reason"; exit 1; }
	@echo "selftest: bus-routes rejected the segment moved over u_path2"

# TARGETS
.PHONY: synth place cts route gds views picture flat-timing flat-timing-selftest read-path-selftest hold-paths-selftest path-record boundary-record boundary-record-selftest top-model-trial check-views check-views-selftest \
    eco ci-flow check-floorplan check-floorplan-selftest check-lef check-lef-selftest check-lef-top check-lef-top-selftest bus-routes bus-routes-selftest FORCE
synth: build/jtr_path/synth/jtr_path.v build/jtr_top/synth/jtr_top.v
place: build/jtr_path/6_dpl.odb build/jtr_top/6_dpl.odb
cts: build/jtr_path/7_cts.odb build/jtr_top/7_cts.odb
route: build/jtr_path/final.odb build/jtr_top/final.odb
gds: build/jtr_path/final.gds build/jtr_top/final.gds
eco: build/jtr_path/10_eco.odb
views: $(foreach corner,$(CORNERS),$(VIEWS)/jtr_path_$(corner).lib $(VIEWS)/jtr_path_$(corner).spef) $(VIEWS)/jtr_path.lef $(VIEWS)/jtr_path.v
picture: build/jtr_path/picture.png top-picture
check-floorplan: check-floorplan-jtr_path check-floorplan-jtr_top

# CI: synthesis and the partition through global placement, with its floorplan and scan checked there,
# and through detailed placement for the floorplan check (ci.mk).
ci-flow: synth build/jtr_path/4_gpl.def build/jtr_path/3_pdn.def
	python3 scripts/check_floorplan.py jtr_path --placed build/jtr_path/4_gpl.def --start build/jtr_path/3_pdn.def --global-placement

include top.mk
include fold.mk
include ci.mk
include signoff.mk
include antenna.mk
include resets.mk
include formal/retimed/retimed.mk
