include tools/scan.mk
ifeq ($(filter tools/simulator.mk,$(MAKEFILE_LIST)),)
include tools/simulator.mk
endif

.PHONY: signoff handoff handoff-selftest compare-manifests compare-manifests-selftest scan-sim scan-sim-jtr_path scan-sim-jtr_top scan-sim-selftest check-targets check-targets-selftest

# SCAN SHIFT THROUGH EVERY CHAIN
SCAN_DIR := build/scan
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS := $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
    $(SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PATH_CHAINS := build/jtr_path/reports/scan_chains.txt
TOP_CHAINS := $(TOP_BUILD)/reports/scan_chains.txt

# $(call scan_bench,RUN,MODULE,NETLIST,OPTIONS) writes the bench of one run and simulates it.
define scan_bench
	@python3 scripts/scan_bench.py --top $(2) --netlist $(3) $(4) $(addprefix --source ,$(SCAN_MODELS)) --out $(SCAN_DIR)/$(1)
	@start=$$(date +%s); \
	$(call scan_simulate,$(SCAN_DIR)/$(1)/files.f,$(SCAN_DIR)/$(1)/simulation.log) \
	    || { tail -20 $(SCAN_DIR)/$(1)/simulation.log; echo "scan: the simulation of $(1) stopped"; exit 1; }; \
	echo "scan: $(1) simulated in $$(( $$(date +%s) - start )) s"
endef

scan-sim-jtr_path: build/jtr_path/final.v $(PATH_CHAINS)
	$(call scan_bench,jtr_path,jtr_path,build/jtr_path/final.v,--chains $(PATH_CHAINS))
	@python3 scripts/scan_check.py --expect $(SCAN_DIR)/jtr_path/chains.json --log $(SCAN_DIR)/jtr_path/simulation.log

# The top holds the partition's hand-off netlist in each of its four places. The top of TOP_BUILD is
# simulated in its own folder under TOP_RESULTS.
scan-sim-jtr_top: SCAN_DIR := $(TOP_RESULTS)/scan
scan-sim-jtr_top: $(TOP_BUILD)/final.v $(VIEWS)/jtr_path.v $(TOP_CHAINS) $(PATH_CHAINS)
	$(call scan_bench,jtr_top,jtr_top,$(TOP_BUILD)/final.v,--chains $(TOP_CHAINS) --partition-chains $(PATH_CHAINS) --source $(VIEWS)/jtr_path.v)
	@python3 scripts/scan_check.py --expect $(SCAN_DIR)/jtr_top/chains.json --log $(SCAN_DIR)/jtr_top/simulation.log

scan-sim:
	@status=0; \
	for level in jtr_path jtr_top; do $(MAKE) --no-print-directory scan-sim-$$level || status=1; done; \
	if [ $$status -eq 0 ]; then echo "scan-sim: every chain of both levels passed"; else echo "scan-sim: FAIL"; fi; \
	exit $$status

# The check must reject a partition whose chain 1 leaves out one flop. Success here means it did.
scan-sim-selftest: build/jtr_path/final.v $(PATH_CHAINS)
	@mkdir -p $(SCAN_DIR)/selftest
	python3 scripts/scan_break.py --netlist build/jtr_path/final.v --chains $(PATH_CHAINS) --chain 1 --position 100 \
	    --out $(SCAN_DIR)/selftest/jtr_path.v
	$(call scan_bench,selftest,jtr_path,$(SCAN_DIR)/selftest/jtr_path.v,--chains $(PATH_CHAINS))
	@if python3 scripts/scan_check.py --expect $(SCAN_DIR)/selftest/chains.json --log $(SCAN_DIR)/selftest/simulation.log \
	        > $(SCAN_DIR)/selftest/check.log 2>&1; then \
	    cat $(SCAN_DIR)/selftest/check.log; echo "selftest: the check passed a chain one flop short"; exit 1; \
	fi
	@cat $(SCAN_DIR)/selftest/check.log
	@grep -q "^chain 0: PASS" $(SCAN_DIR)/selftest/check.log && grep -q "^chain 1: FAIL" $(SCAN_DIR)/selftest/check.log \
	    || { echo "selftest: the check did not single out chain 1"; exit 1; }
	@echo "selftest: the check rejected chain 1, one flop short"

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
TARGETS_DIR := $(TOP_RESULTS)/targets
TARGETS_SIGNOFF_PATH ?= build/signoff/jtr_path
TARGETS_SIGNOFF_TOP ?= build/signoff/jtr_top
START_UTILIZATION := build/jtr_path/reports/4_gpl_start.utilization.txt
TARGETS_INPUTS := $(TOP_BUILD)/final.def build/jtr_path/final.def $(VIEWS)/jtr_path.lef
check_targets = python3 scripts/check_targets.py --top-def $(TOP_BUILD)/final.def --partition-def build/jtr_path/final.def \
    --partition-lef $(VIEWS)/jtr_path.lef --start-utilization $(START_UTILIZATION) \
    --signoff-top $(TARGETS_SIGNOFF_TOP)/report.json --signoff-path $(TARGETS_SIGNOFF_PATH)/report.json \
    --flat-timing $(TARGETS_DIR)/flat_timing.log $(1)

# The flat-timing check judges the interface skew, and check-targets reads its output.
$(TARGETS_DIR)/flat_timing.log: FORCE
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory flat-timing > $@ 2>&1; echo "flat-timing exit $$?" >> $@

check-targets: $(TARGETS_INPUTS) $(TARGETS_DIR)/flat_timing.log
	@$(call check_targets)

# Each spoilt input must fail its own target.
define targets_case
	@if $(call check_targets,$(2)) > $(TARGETS_DIR)/selftest/$(1).log 2>&1; then \
	    cat $(TARGETS_DIR)/selftest/$(1).log; echo "selftest: check-targets passed the spoilt $(1)"; exit 1; \
	fi
	@grep "^FAIL $(3)" $(TARGETS_DIR)/selftest/$(1).log \
	    || { cat $(TARGETS_DIR)/selftest/$(1).log; echo "selftest: check-targets failed the spoilt $(1) for another reason"; exit 1; }
endef

check-targets-selftest: $(TARGETS_INPUTS) $(TARGETS_DIR)/flat_timing.log
	@mkdir -p $(TARGETS_DIR)/selftest
	sed 's/utilization [0-9.]*%/utilization 50.80%/' $(START_UTILIZATION) > $(TARGETS_DIR)/selftest/utilization.txt
	awk '/^ *- u_path1 jtr_path /{ $$8 -= 12000 } 1' $(TOP_BUILD)/final.def > $(TARGETS_DIR)/selftest/final.def
	sed 's/"text": "[0-9.]* % (at most/"text": "2.95 % (at most/' $(TARGETS_SIGNOFF_PATH)/report.json > $(TARGETS_DIR)/selftest/report.json
	sed '/^shift  *fast /d' $(TARGETS_DIR)/flat_timing.log > $(TARGETS_DIR)/selftest/flat_timing.log
	$(call targets_case,utilization,--start-utilization $(TARGETS_DIR)/selftest/utilization.txt,partition utilization)
	$(call targets_case,channel,--top-def $(TARGETS_DIR)/selftest/final.def,partition channels)
	$(call targets_case,drop,--signoff-path $(TARGETS_DIR)/selftest/report.json,static IR drop)
	$(call targets_case,skew,--flat-timing $(TARGETS_DIR)/selftest/flat_timing.log,interface skew: not read)
	@echo "selftest: check-targets rejected the spoilt utilization, channel, drop and skew inputs"

# SIGN-OFF
# Every level of the current release is rebuilt and signed off one at a time, the partition first,
# since the top's levels check reads the partition's verdict. Earlier releases are rebuilt from their
# own commits. Sub-makes are called through SUBMAKE, so that make -n lists the sequence without running it.
SIGNOFF_JOBS ?= 4
SIGNOFF_LEVELS := jtr_path jtr_path_146 jtr_top jtr_top_146
SIGNOFF_FLAGS ?=                           # --record renews runs/signoff.csv, which is then committed
SIGNOFF_LOGS := build/targets/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_LOGS)/summary.txt
SUBMAKE = $(MAKE) --no-print-directory

# $(call signoff_item,NAME,COMMAND[,BUILD]): an item runs only after a good build (the summary's line
# BUILD, by default build), and adds a line to the summary.
define signoff_item
	@if grep -q "^$(or $(3),build) .* PASS" $(SIGNOFF_SUMMARY); then \
	    echo "=== $(1)"; start=$$(date +%s); \
	    if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	    tail -n 4 $(SIGNOFF_LOGS)/$(1).log; \
	    printf '%-20s %s %6d s\n' $(1) $$result $$(( $$(date +%s) - start )) >> $(SIGNOFF_SUMMARY); \
	else \
	    printf '%-20s not run\n' $(1) >> $(SIGNOFF_SUMMARY); \
	fi
endef

# Only SIGNOFF PASS signs a level off. OPEN and the rest count as failures here.
define signoff_level
	@if grep -q "^$(or $(2),build) .* PASS" $(SIGNOFF_SUMMARY); then \
	    echo "=== signoff $(1)"; start=$$(date +%s); \
	    signoff run signoff/$(1).toml --out build/signoff/$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	    verdict=$$(grep "^SIGNOFF " $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
	    echo "$${verdict:-no verdict}" > $(SIGNOFF_LOGS)/$(1).verdict; \
	    case "$$verdict" in "SIGNOFF PASS"*) result=PASS ;; *) result=FAIL ;; esac; \
	    echo "$$verdict"; \
	    printf '%-20s %s %6d s  %s\n' "signoff $(1)" $$result $$(( $$(date +%s) - start )) "$$(echo "$$verdict" | cut -d ' ' -f 1-2)" >> $(SIGNOFF_SUMMARY); \
	else \
	    echo "no verdict: not run" > $(SIGNOFF_LOGS)/$(1).verdict; \
	    printf '%-20s not run\n' "signoff $(1)" >> $(SIGNOFF_SUMMARY); \
	fi
endef

# The build makes every file that the levels' configurations name.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/*.verdict
	@echo "=== build"; start=$$(date +%s); \
	if $(SUBMAKE) gds > $(SIGNOFF_LOGS)/build.log 2>&1 && $(SUBMAKE) views synth >> $(SIGNOFF_LOGS)/build.log 2>&1; \
	then result=PASS; else result=FAIL; tail -n 25 $(SIGNOFF_LOGS)/build.log; fi; \
	printf '%-20s %s %6d s\n' build $$result $$(( $$(date +%s) - start )) > $(SIGNOFF_SUMMARY)
	$(call signoff_level,jtr_path_146)
	$(call signoff_level,jtr_path)
	$(call signoff_level,jtr_top_146)
	$(call signoff_level,jtr_top)
	$(call signoff_item,flat-timing,$(SUBMAKE) flat-timing)
	$(call signoff_item,flat-timing-133,$(SUBMAKE) flat-timing GRADE=133)
	$(call signoff_item,clock-figures,$(SUBMAKE) clock-figures)
	$(call signoff_item,spare-cells,$(SUBMAKE) spare-cells)
	$(call signoff_item,scan-sim,$(SUBMAKE) scan-sim)
	$(call signoff_item,xcheck,$(SUBMAKE) xcheck)
	$(call signoff_item,reset-crossings,$(SUBMAKE) reset-crossings)
	$(call signoff_item,check-floorplan,$(SUBMAKE) check-floorplan)
	$(call signoff_item,floorplan-1.3,$(SUBMAKE) check-floorplan-1.3)
	$(call signoff_item,check-targets,$(SUBMAKE) check-targets)
	$(call signoff_item,check-views,$(SUBMAKE) check-views)
	$(call signoff_item,check-lef,$(SUBMAKE) check-lef)
	$(call signoff_item,check-lef-top,$(SUBMAKE) check-lef-top)
	$(call signoff_item,bus-routes,$(SUBMAKE) bus-routes)
	$(call signoff_item,path-record,$(SUBMAKE) path-record)
	$(call signoff_item,boundary-record,$(SUBMAKE) boundary-record)
	$(call signoff_item,equivalence,$(SUBMAKE) top-equivalence)
	$(call signoff_item,retimed-equivalence,$(SUBMAKE) retimed-equivalence)
	@echo; echo "SIGN-OFF SUMMARY"; cat $(SIGNOFF_SUMMARY); \
	for level in $(SIGNOFF_LEVELS); do echo "$$level: $$(cat $(SIGNOFF_LOGS)/$$level.verdict)"; done; \
	failed=$$(grep -cv " PASS " $(SIGNOFF_SUMMARY)); \
	if [ $$failed -eq 0 ]; then \
	    echo "signoff: every level SIGNOFF PASS and every check passed"; \
	else \
	    echo "signoff: not signed off, $$failed of $$(wc -l < $(SIGNOFF_SUMMARY)) items failed or did not run (SIGNOFF OPEN counts as not signed off)"; \
	    exit 1; \
	fi

# HAND-OFF VIEWS
# Every view is named here, so that a missing one stops the hand-off, and the checks' reports go
# with them. The manifest gives each file's size in bytes and SHA-256. The top's files come from
# TOP_BUILD and its checks' results from TOP_RESULTS, and the partition's are those of build/jtr_path.
HANDOFF := $(TOP_RESULTS)/handoff
MODES := func shift
HANDOFF_FILES := $(HANDOFF)/gds/jtr_top.gds $(HANDOFF)/lef/jtr_path.lef \
    $(foreach corner,$(CORNERS),$(HANDOFF)/lib/jtr_path_$(corner).lib) \
    $(foreach level,jtr_path jtr_top,$(HANDOFF)/netlist/$(level).v $(foreach corner,$(CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef)) \
    $(foreach level,jtr_path jtr_top,$(foreach mode,$(MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc)) \
    $(foreach grade,146 133,$(HANDOFF)/sdc/jtr_top_func_resolved_$(grade).sdc) $(HANDOFF)/sdc/jtr_top_shift_resolved.sdc \
    $(foreach grade,146 133,$(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF)/timing/flat_$(grade)_$(mode)_$(corner).rpt))) \
    $(HANDOFF)/checks/check_lef.txt $(HANDOFF)/checks/bus_routes.rst $(HANDOFF)/checks/bus_routes.txt \
    $(HANDOFF)/lef/jtr_top.lef $(HANDOFF)/checks/check_lef_top.txt
HANDOFF_CHECKS := check-lef:checks/check_lef.txt bus-routes:checks/bus_routes.txt check-lef:checks/check_lef_top.txt

copy = @mkdir -p $(@D); cp $< $@

$(HANDOFF)/gds/jtr_top.gds: $(TOP_BUILD)/final.gds
	$(copy)
$(HANDOFF)/lef/jtr_path.lef: $(VIEWS)/jtr_path.lef
	$(copy)
$(HANDOFF)/lef/jtr_top.lef: $(TOP_ABSTRACT)
	$(copy)
$(HANDOFF)/lib/%.lib: $(VIEWS)/%.lib
	$(copy)
$(HANDOFF)/netlist/jtr_path.v: build/jtr_path/final.v
	$(copy)
$(HANDOFF)/netlist/jtr_top.v: $(TOP_BUILD)/final.v
	$(copy)
$(HANDOFF)/spef/jtr_path_%.spef: build/jtr_path/final_%.spef
	$(copy)
$(HANDOFF)/spef/jtr_top_%.spef: $(TOP_BUILD)/final_%.spef
	$(copy)
$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	$(copy)
# The function mode's constraints are resolved at each grade's period, and the shift mode's once,
# since its clock is the same in both grades.
$(HANDOFF)/sdc/jtr_top_func_resolved_%.sdc: constraints/jtr_top_func.sdc scripts/write_handoff_sdc.tcl $(TOP_BUILD)/final.odb $(TOP_BUILD)/final_slow.spef
	@mkdir -p $(@D)
	$(call run_logged,CLK_PERIOD=$(grade_period.$*) FLOW_BLOCK=jtr_top HANDOFF_TOP=$(TOP_BUILD) HANDOFF_MODE=func HANDOFF_SDC=$@ \
	    $(LAYOUT_RUN) scripts/write_handoff_sdc.tcl,$(TOP_RESULTS)/flow/logs/handoff_sdc_func_$*.log)
$(HANDOFF)/sdc/jtr_top_shift_resolved.sdc: constraints/jtr_top_shift.sdc scripts/write_handoff_sdc.tcl $(TOP_BUILD)/final.odb $(TOP_BUILD)/final_slow.spef
	@mkdir -p $(@D)
	$(call run_logged,FLOW_BLOCK=jtr_top HANDOFF_TOP=$(TOP_BUILD) HANDOFF_MODE=shift HANDOFF_SDC=$@ $(LAYOUT_RUN) scripts/write_handoff_sdc.tcl,$(TOP_RESULTS)/flow/logs/handoff_sdc_shift.log)
$(HANDOFF)/timing/flat_146_%.rpt: $(TOP_RESULTS)/flow/flat_timing_146/%.rpt
	$(copy)
$(HANDOFF)/timing/flat_133_%.rpt: $(TOP_RESULTS)/flow/flat_timing_133/%.rpt
	$(copy)
ifneq ($(GRADE),133)
$(TOP_RESULTS)/flow/flat_timing_133/%.rpt: FORCE
	$(SUBMAKE) $@ GRADE=133
endif
$(HANDOFF)/checks/check_lef.txt: $(LEF_REPORT)
	$(copy)
$(HANDOFF)/checks/check_lef_top.txt: $(TOP_LEF_REPORT)
	$(copy)
$(HANDOFF)/checks/bus_routes.%: $(BUS_ROUTES).%
	$(copy)

# The manifest is written even when a check failed, and the hand-off then fails after it.
handoff: $(HANDOFF_FILES)
	@rm -f $(HANDOFF)/SHA256SUMS $(HANDOFF)/MANIFEST
	@cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
	    [ -s $$file ] || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	done > MANIFEST.part && mv MANIFEST.part MANIFEST || { rm -f MANIFEST.part; exit 1; }
	@extra=$$(cd $(HANDOFF) && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | comm -23 - <(cut -d ' ' -f 1 MANIFEST | sort)); \
	if [ -n "$$extra" ]; then echo "handoff: $(HANDOFF) holds files that the manifest does not list:" $$extra; exit 1; fi
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)/MANIFEST"
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	    name=$${check%%:*}; report=$(HANDOFF)/$${check#*:}; \
	    grep "^$$name: " $$report; grep -q "^$$name: PASS" $$report || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL, the views are in place but$$failed did not pass"; exit 1; fi
	@echo "handoff: PASS"

# The hand-off must stop on an empty view and on a view that cannot be made. A copy of the hand-off
# gets an empty SDC newer than its source, so that make keeps it, and a third mode asks for an SDC
# that the constraints do not hold.
HANDOFF_SELFTEST := build/flow/selftest/handoff
handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)/sdc
	@touch $(HANDOFF_SELFTEST)/sdc/jtr_path_shift.sdc
	@if $(SUBMAKE) handoff HANDOFF=$(HANDOFF_SELFTEST) > $(HANDOFF_SELFTEST).log 2>&1; then \
	    echo "selftest: the hand-off passed an empty SDC"; exit 1; \
	fi
	@grep "^handoff: sdc/jtr_path_shift.sdc is missing or empty" $(HANDOFF_SELFTEST).log \
	    || { tail -5 $(HANDOFF_SELFTEST).log; echo "selftest: the hand-off failed the empty SDC for another reason"; exit 1; }
	@if $(SUBMAKE) -n handoff HANDOFF=$(HANDOFF_SELFTEST) MODES="func shift test" > $(HANDOFF_SELFTEST)_mode.log 2>&1; then \
	    echo "selftest: the hand-off passed a mode without constraints"; exit 1; \
	fi
	@grep "No rule to make target .*sdc/jtr_path_test.sdc" $(HANDOFF_SELFTEST)_mode.log \
	    || { tail -5 $(HANDOFF_SELFTEST)_mode.log; echo "selftest: the hand-off failed the missing mode for another reason"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST)
	@echo "selftest: the hand-off rejected the empty SDC and the mode without constraints"

# HAND-OFF AGAINST AN EARLIER ONE
# The partition's views and the top's constraints must come out byte for byte as released. With
# TOP_CHANGED=yes the top's own files may differ, and without it only the GDS may. Release 2.0 laid
# out both levels again at the new grade (REBUILT=yes against 1.3's manifest), so every file could
# differ and the comparison listed what did. Release 2.1 changed the RTL of both levels and laid them
# out again, and was compared in the same way with the hand-off of 2.0 that holds the top's abstract.
# Releases 2.3 to 2.5 change the top alone, so the partition's files and the top's constraints must be
# those of the release before.
MANIFEST_REFERENCE := runs/handoff_manifest_2.4.txt
TOP_CHANGED := yes
REBUILT :=
compare_manifests = python3 scripts/compare_manifests.py $(1) $(2) $(if $(3),--top-changed) $(if $(4),--rebuilt)

compare-manifests:
	@$(call compare_manifests,$(MANIFEST_REFERENCE),$(HANDOFF)/MANIFEST,$(TOP_CHANGED),$(REBUILT))

# $(call manifest_case,NAME,TOP_CHANGED,FAILURE[,REBUILT]): the comparison must reject the spoilt manifest NAME.txt.
define manifest_case
	@if $(call compare_manifests,$(MANIFEST_REFERENCE),$(MANIFEST_SELFTEST)/$(1).txt,$(2),$(4)) > $(MANIFEST_SELFTEST)/$(1).log 2>&1; then \
	    cat $(MANIFEST_SELFTEST)/$(1).log; echo "selftest: compare-manifests passed $(1).txt"; exit 1; \
	fi
	@grep "^FAIL $(3)" $(MANIFEST_SELFTEST)/$(1).log \
	    || { cat $(MANIFEST_SELFTEST)/$(1).log; echo "selftest: compare-manifests failed $(1).txt for another reason"; exit 1; }
endef

# The released manifest against itself, then with one partition Liberty changed while the top may
# change, with the top netlist changed while it may not, with the partition netlist left out, and
# with a file that no hand-off holds while both levels may differ.
MANIFEST_SELFTEST := build/flow/selftest/manifests
spoil_checksum = awk '$$1 == "$(1)" { $$3 = (substr($$3, 1, 1) == "0" ? "1" : "0") substr($$3, 2) } 1'
compare-manifests-selftest:
	@mkdir -p $(MANIFEST_SELFTEST)
	@$(call compare_manifests,$(MANIFEST_REFERENCE),$(MANIFEST_REFERENCE),) > $(MANIFEST_SELFTEST)/itself.log 2>&1 \
	    || { cat $(MANIFEST_SELFTEST)/itself.log; echo "selftest: compare-manifests failed the released manifest against itself"; exit 1; }
	$(call spoil_checksum,lib/jtr_path_slow.lib) $(MANIFEST_REFERENCE) > $(MANIFEST_SELFTEST)/partition_lib.txt
	$(call spoil_checksum,netlist/jtr_top.v) $(MANIFEST_REFERENCE) > $(MANIFEST_SELFTEST)/top_netlist.txt
	sed '/^netlist\/jtr_path\.v /d' $(MANIFEST_REFERENCE) > $(MANIFEST_SELFTEST)/no_partition_netlist.txt
	$(call manifest_case,partition_lib,yes,lib/jtr_path_slow.lib: differs)
	$(call manifest_case,top_netlist,,netlist/jtr_top.v: differs)
	$(call manifest_case,no_partition_netlist,yes,netlist/jtr_path.v: in $(MANIFEST_REFERENCE) only)
	sed '1i notes/readme.txt 10 $(shell printf '0%.0s' $$(seq 64))' $(MANIFEST_REFERENCE) > $(MANIFEST_SELFTEST)/rebuilt_unknown.txt
	$(call manifest_case,rebuilt_unknown,yes,notes/readme.txt: not a hand-off file that this comparison knows,yes)
	@echo "selftest: compare-manifests rejected the changed partition Liberty, the changed top netlist, the missing partition netlist and the unknown file"
