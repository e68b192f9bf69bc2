# CLOCK FIGURES
# The clock arrivals of a routed top, flat with SPEF, in mode func at slow and fast. CLOCK_STAGE names
# a layout stage before the final one, such as 9_route ahead of the post-route clock trim: its netlist
# is written from the stage's database and its parasitics are those the stage extracted.
CLOCK_STAGE := final
CLOCK_DIR := $(TOP_RESULTS)/flow/clock_figures
CLOCK_REPORTS := $(foreach corner,slow fast,$(CLOCK_DIR)/$(CLOCK_STAGE)_$(corner).rpt)
CLOCK_SCRIPTS := scripts/clock_figures.tcl scripts/clock_arrivals.tcl scripts/flat_design.tcl
CLOCK_SELFTEST := $(CLOCK_DIR)/selftest

ifeq ($(CLOCK_STAGE),final)
clock_netlist := $(TOP_BUILD)/final.v
clock_spef = $(TOP_BUILD)/final_$(1).spef
else
clock_netlist := $(CLOCK_DIR)/$(CLOCK_STAGE).v
clock_spef = $(TOP_BUILD)/reports/$(CLOCK_STAGE)_$(1).spef
endif
CLOCK_INPUTS := $(clock_netlist) $(VIEWS)/jtr_path.v constraints/jtr_top_func.sdc \
    $(foreach corner,slow fast,$(call clock_spef,$(corner)) $(VIEWS)/jtr_path_$(corner).spef)

$(CLOCK_DIR)/$(CLOCK_STAGE).v: $(call hashes,scripts/stage_netlist.tcl $(TOP_BUILD)/$(CLOCK_STAGE).odb)
	$(call run_logged,STAGE_DB=$(TOP_BUILD)/$(CLOCK_STAGE).odb STAGE_NETLIST=$@ $(LAYOUT_RUN) scripts/stage_netlist.tcl,$(TOP_RESULTS)/flow/logs/clock_netlist_$(CLOCK_STAGE).log)

$(CLOCK_DIR)/$(CLOCK_STAGE)_%.rpt: $(call hashes,$(CLOCK_SCRIPTS) $(CLOCK_INPUTS))
	@mkdir -p $(@D)
	$(call run_logged,FLAT_TOP_BUILD=$(TOP_BUILD) FLAT_TOP_NETLIST=$(clock_netlist) FLAT_TOP_SPEF=$(call clock_spef,$*) \
	    CLOCK_CORNER=$* CLOCK_REPORT=$@ $(LAYOUT_RUN) scripts/clock_figures.tcl,$(TOP_RESULTS)/flow/logs/clock_figures_$(CLOCK_STAGE)_$*.log)

check_clock_figures = python3 scripts/check_clock_figures.py --slow $(1) --fast $(2)

# The release 1.2 targets on the top of TOP_BUILD.
clock-figures: $(CLOCK_REPORTS)
	$(call check_clock_figures,$(word 1,$(CLOCK_REPORTS)),$(word 2,$(CLOCK_REPORTS)))

# The figures alone, as a table for a run record, for a build that the targets do not bind.
clock-figures-record: $(CLOCK_REPORTS)
	$(call check_clock_figures,$(word 1,$(CLOCK_REPORTS)),$(word 2,$(CLOCK_REPORTS))) --no-targets \
	    --table $(CLOCK_DIR)/$(CLOCK_STAGE).rst --build "$(TOP_BUILD) at stage $(CLOCK_STAGE), $(RECORD_BUILD)"

# $(call clock_case,NAME,SLOW,FAST,FAILURE): the checker must reject the spoilt reports, and for the spoilt part.
define clock_case
	@if $(call check_clock_figures,$(2),$(3)) > $(CLOCK_SELFTEST)/$(1).log 2>&1; then \
	    cat $(CLOCK_SELFTEST)/$(1).log; echo "selftest: clock-figures passed a report with a spoilt $(1)"; exit 1; \
	fi
	@grep "^FAIL .*$(4)" $(CLOCK_SELFTEST)/$(1).log \
	    || { cat $(CLOCK_SELFTEST)/$(1).log; echo "selftest: clock-figures failed the spoilt $(1) for another reason"; exit 1; }
endef

# A late top mean at slow, a skew over the target at slow and at fast, a slow SRAM clock pin, a missing
# section and a line that does not parse.
clock-figures-selftest: $(CLOCK_REPORTS)
	@mkdir -p $(CLOCK_SELFTEST)
	sed 's/^\(top registers: [0-9]*, mean clock arrival \)[0-9.]*/\11.713/' $< > $(CLOCK_SELFTEST)/top_mean.rpt
	sed 's/^skew u_path1: [0-9.]* ns/skew u_path1: 0.104 ns/' $< > $(CLOCK_SELFTEST)/skew_slow.rpt
	sed 's/^skew u_path3: [0-9.]* ns/skew u_path3: 0.102 ns/' $(word 2,$(CLOCK_REPORTS)) > $(CLOCK_SELFTEST)/skew_fast.rpt
	sed '/^sram [^ ]*g_line\[2\][^ ]*B_CLK:/s/slew [0-9.]* ns/slew 0.213 ns/' $< > $(CLOCK_SELFTEST)/sram_slew.rpt
	sed '/^SRAMS$$/,/^INSERTION DELAY$$/{/^INSERTION DELAY$$/!d}' $< > $(CLOCK_SELFTEST)/section.rpt
	sed '/^partition u_path2:/s/ inside / within /' $(word 2,$(CLOCK_REPORTS)) > $(CLOCK_SELFTEST)/line.rpt
	$(call clock_case,top_mean,$(CLOCK_SELFTEST)/top_mean.rpt,$(word 2,$(CLOCK_REPORTS)),top mean clock arrival 1.713 ns at slow)
	$(call clock_case,skew_slow,$(CLOCK_SELFTEST)/skew_slow.rpt,$(word 2,$(CLOCK_REPORTS)),u_path1 interface skew 0.104 ns at slow)
	$(call clock_case,skew_fast,$<,$(CLOCK_SELFTEST)/skew_fast.rpt,u_path3 interface skew 0.102 ns at fast)
	$(call clock_case,sram_slew,$(CLOCK_SELFTEST)/sram_slew.rpt,$(word 2,$(CLOCK_REPORTS)),SRAM clock slew 0.213 ns at .*g_line\[2\].*B_CLK at slow)
	$(call clock_case,section,$(CLOCK_SELFTEST)/section.rpt,$(word 2,$(CLOCK_REPORTS)),no SRAMS section)
	$(call clock_case,line,$<,$(CLOCK_SELFTEST)/line.rpt,unparsed line in PARTITIONS: 'partition u_path2)
	@echo "selftest: clock-figures rejected the late top mean, the skew at slow and at fast, the SRAM slew, the missing section and the unparsed line"

.PHONY: clock-figures clock-figures-record clock-figures-selftest

# TRUNK COUPLING
# The trunk's nets from a list that the layout writes (CLOCK_TRUNK_NETS) or a pattern of their names
# (CLOCK_TRUNK_PATTERN, a regular expression), or else traced from clk down to the nets that drive
# registers, SRAMs, clock gates or partition pins. Nominal parasitics. A baseline (CLOCK_COUPLING_BASELINE,
# a SPEF) shows the partner nets that a change brought beside the trunk.
CLOCK_TRUNK_NETS :=
CLOCK_TRUNK_PATTERN :=
CLOCK_COUPLING_BASELINE :=
CLOCK_COUPLING := $(TOP_RESULTS)/flow/clock_coupling
clock_coupling = python3 scripts/clock_coupling.py --spef $(1) $(if $(CLOCK_TRUNK_NETS),--nets $(CLOCK_TRUNK_NETS)) \
    $(if $(CLOCK_TRUNK_PATTERN),--pattern '$(CLOCK_TRUNK_PATTERN)') $(2) --out $(3)

clock-coupling: $(TOP_BUILD)/final_typ.spef $(CLOCK_TRUNK_NETS) $(CLOCK_COUPLING_BASELINE)
	@mkdir -p $(CLOCK_COUPLING)
	$(call clock_coupling,$<,$(if $(CLOCK_COUPLING_BASELINE),--baseline $(CLOCK_COUPLING_BASELINE)),$(CLOCK_COUPLING)/final.txt)

# $(call coupling_case,NAME,SPEF,OPTIONS,FAILURE)
define coupling_case
	@if python3 scripts/clock_coupling.py --spef $(2) $(3) --out $(CLOCK_COUPLING)/selftest/$(1).txt \
	        > $(CLOCK_COUPLING)/selftest/$(1).log 2>&1; then \
	    tail -3 $(CLOCK_COUPLING)/selftest/$(1).log; echo "selftest: clock-coupling passed the spoilt $(1)"; exit 1; \
	fi
	@grep "^FAIL .*$(4)" $(CLOCK_COUPLING)/selftest/$(1).log \
	    || { tail -3 $(CLOCK_COUPLING)/selftest/$(1).log; echo "selftest: clock-coupling failed the spoilt $(1) for another reason"; exit 1; }
endef

# The clock port's net with a total that its capacitances do not add to and with a capacitance that does
# not parse, and a list that names a net the layout lacks.
clock-coupling-selftest: $(TOP_BUILD)/final_typ.spef
	@mkdir -p $(CLOCK_COUPLING)/selftest
	awk '$$1 ~ /^\*[0-9]+$$/ && $$2 == "clk" { id = $$1 } $$1 == "*D_NET" && $$2 == id { $$3 = $$3 * 2 } 1' $< \
	    > $(CLOCK_COUPLING)/selftest/total.spef
	awk '$$1 ~ /^\*[0-9]+$$/ && $$2 == "clk" { id = $$1 } $$1 == "*D_NET" { net = $$2 } net == id && NF == 3 && $$2 == "clk" { $$4 = "x" } 1' $< \
	    > $(CLOCK_COUPLING)/selftest/capacitance.spef
	printf '%s\n' clk clk_trunk_missing > $(CLOCK_COUPLING)/selftest/list.txt
	$(call coupling_case,total,$(CLOCK_COUPLING)/selftest/total.spef,,net clk: ground and coupling add to)
	$(call coupling_case,capacitance,$(CLOCK_COUPLING)/selftest/capacitance.spef,,unparsed capacitance in clk: 1 clk [0-9.e-]* x)
	$(call coupling_case,list,$<,--nets $(CLOCK_COUPLING)/selftest/list.txt,1 listed nets not in the parasitics: clk_trunk_missing)
	@echo "selftest: clock-coupling rejected the net whose total does not add up, the unparsed capacitance and the net missing from the list"

.PHONY: clock-coupling clock-coupling-selftest
