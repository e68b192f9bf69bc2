# STRICT ANTENNA DECK
# The kit's antenna deck takes a net as protected when any diffusion joins it, on whatever metal. The
# strict copy counts a layer's area only while no driver or diode is joined up to that layer, so a
# partition pin that only a higher metal ties to its driver is judged as an open gate. The copy is
# made at run time from the kit's deck and never kept. A run takes a quarter of an hour or more.
ANTENNA_GDS ?= $(TOP_BUILD)/final.gds
ANTENNA_TOP ?= jtr_top
ANTENNA_OUT ?= $(TOP_RESULTS)/antenna_strict
ANTENNA_DEF ?= $(patsubst %.gds,%.def,$(ANTENNA_GDS))
ANTENNA_THREADS := 1
ANTENNA_TIMEOUT := 7200
ANTENNA_LIMIT := 200
ANTENNA_STANDS := 220
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# With ANTENNA_FLOOR the deck reports the cumulative metal ratio from that value up, so that the worst
# ratios below the limit show. The table still judges every net at ANTENNA_LIMIT.
ANTENNA_FLOOR ?=

# The copy is rewritten only when the kit's deck changes it.
$(ANTENNA_OUT)/strict.drc: FORCE
	@mkdir -p $(@D)
	@test -f $(KIT_DECKS)/antenna.drc || { echo "antenna-strict: no antenna deck in $(KIT_DECKS)"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $@.new
	@test "$$(grep -c '"d" => diode, var =>\|area(d) > 0.16 ? 0 : area\|put(.has_diode., 0)\|^script_dir = ' $@.new)" = 4 \
	    || { echo "antenna-strict: the kit's deck no longer takes the strict edits"; exit 1; }
	@cmp -s $@.new $@ 2>/dev/null && rm $@.new || mv $@.new $@

# The deck's rule values, with the floor in place of the cumulative metal limit where one is asked for
$(ANTENNA_OUT)/rules.json: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	    sys.argv[2] and rules["drc_rules"].update(Ant_b=float(sys.argv[2])); json.dump(rules, sys.stdout, indent=1)' \
	    $(KIT_DECKS)/sg13g2_tech_default.json "$(ANTENNA_FLOOR)" > $@.new
	@cmp -s $@.new $@ 2>/dev/null && rm $@.new || mv $@.new $@

# The run fails when KLayout fails, times out or leaves no report. KLayout takes a relative report
# path from the layout's folder, so every path is given whole.
$(ANTENNA_OUT)/antenna.lyrdb: $(call hashes,$(ANTENNA_GDS)) $(ANTENNA_OUT)/strict.drc $(ANTENNA_OUT)/rules.json
	@rm -f $@
	$(call run_logged,timeout $(ANTENNA_TIMEOUT) klayout -b -r $(abspath $(ANTENNA_OUT)/strict.drc) \
	    -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd threads=$(ANTENNA_THREADS) \
	    -rd drc_json_default=$(abspath $(ANTENNA_OUT)/rules.json) -rd report=$(abspath $@),$(ANTENNA_OUT)/klayout.log)
	@test -s $@ || { echo "antenna-strict: no report $@"; exit 1; }

# $(call antenna_table,REPORT,OUT,DEF,BLOCKS): gates are named from the DEF of the GDS's layout and of
# the partition placed in it.
antenna_table = python3 scripts/antenna_table.py --report $(1) --def $(3) $(4) \
    $(addprefix --lef ,$(wordlist 2,3,$(KIT_LEF)) $(VIEWS)/jtr_path.lef) --limit $(ANTENNA_LIMIT) --stands $(ANTENNA_STANDS) \
    $(if $(ANTENNA_FLOOR),--floor $(ANTENNA_FLOOR)) --run "$(ANTENNA_GDS), top cell $(ANTENNA_TOP), $(RECORD_BUILD)" --out $(2)

# The table is written whatever the verdict.
antenna-strict: $(ANTENNA_OUT)/antenna.lyrdb
	$(call antenna_table,$<,$(ANTENNA_OUT)/antenna_strict.rst,$(ANTENNA_DEF),--block jtr_path=build/jtr_path/final.def)

# SELFTEST
# A small layout has two gates on large Metal1 plates, one with its driver joined on Metal1 and one
# with its driver joined through Metal2. The strict copy must flag the second alone, which the kit's
# own deck passes, and the table must list it as a miss. A report cut short and one whose ratio is no
# number must fail as reports that cannot be read.
ANTENNA_SELFTEST := $(ANTENNA_OUT)/selftest
antenna_deck = klayout -b -r $(abspath $(1)) -rd input=$(abspath $(ANTENNA_SELFTEST)/case.gds) -rd topcell=antenna_case \
    -rd threads=1 -rd report=$(abspath $(ANTENNA_SELFTEST)/$(2).lyrdb) > $(ANTENNA_SELFTEST)/$(2)_deck.log 2>&1 \
    || { tail -5 $(ANTENNA_SELFTEST)/$(2)_deck.log; echo "selftest: the $(2) deck did not finish on the case"; exit 1; }
antenna_case_table = $(call antenna_table,$(ANTENNA_SELFTEST)/$(1).lyrdb,$(ANTENNA_SELFTEST)/$(1).rst,$(ANTENNA_SELFTEST)/case.def) \
    > $(ANTENNA_SELFTEST)/$(1).log 2>&1

# $(call antenna_unreadable,NAME,WHAT)
define antenna_unreadable
	@if $(call antenna_case_table,$(1)); then \
	    cat $(ANTENNA_SELFTEST)/$(1).log; echo "selftest: antenna-strict passed $(2)"; exit 1; \
	fi
	@grep "^FAIL report .* cannot be read" $(ANTENNA_SELFTEST)/$(1).log \
	    || { cat $(ANTENNA_SELFTEST)/$(1).log; echo "selftest: antenna-strict failed $(2) for another reason"; exit 1; }
endef

antenna-strict-selftest: $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/strict.drc
	@mkdir -p $(ANTENNA_SELFTEST)
	python3 scripts/antenna_case.py --gds $(ANTENNA_SELFTEST)/case.gds --def $(ANTENNA_SELFTEST)/case.def
	@$(call antenna_deck,$(ANTENNA_OUT)/strict.drc,strict)
	@$(call antenna_deck,$(KIT_DECKS)/antenna.drc,kit)
	@$(call antenna_case_table,kit) || { cat $(ANTENNA_SELFTEST)/kit.log; echo "selftest: the kit's deck flagged the case"; exit 1; }
	@if $(call antenna_case_table,strict); then \
	    cat $(ANTENNA_SELFTEST)/strict.log; echo "selftest: the strict copy passed the late driver"; exit 1; \
	fi
	@grep "^miss " $(ANTENNA_SELFTEST)/strict.log
	@test "$$(grep -c '^miss ' $(ANTENNA_SELFTEST)/strict.log)" = 1 && grep -q "^miss Ant.b_Metal1 .* at 100.47, 0.50 " $(ANTENNA_SELFTEST)/strict.log \
	    || { cat $(ANTENNA_SELFTEST)/strict.log; echo "selftest: the strict copy flagged other than the late driver's gate"; exit 1; }
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(ANTENNA_SELFTEST)/cut.lyrdb
	sed '0,/\] float: [-0-9.e+]*/s//] float: n.a./' $(ANTENNA_SELFTEST)/strict.lyrdb > $(ANTENNA_SELFTEST)/value.lyrdb
	$(call antenna_unreadable,cut,a report cut short)
	$(call antenna_unreadable,value,a report with a ratio that is no number)
	@echo "selftest: the strict copy flagged the late driver's gate alone, which the kit's deck passed, and the table rejected the report cut short and the ratio that is no number"

.PHONY: antenna-strict antenna-strict-selftest
