# FOLDED SOURCES AGAINST RELEASE 1.3'S PATCHED COPY
# Release 2.0 folded eco/1_rtl.patch to eco/3_bench.patch into rtl/, model/, tb/ and tests/cases.
# FOLD_FROM, the last commit that holds the patches, is exported and makes its own patched copy with
# its own make. Every file of the folded tree must equal that copy's, but for the two loop hold faults,
# which the fold moves from the patched copy onto the folded RTL, and the files that FOLD_LATER lists.
# It holds for release 2.0's tree, up to ecc5148, and make signoff no longer runs it: release 2.1
# changed the folded RTL, model, cases and bench again.
FOLD_FROM := 0c657fd
FOLD := build/fold
FOLD_BEFORE := $(FOLD)/before
FOLD_TREE := rtl model tb tests/cases
FOLD_PATCHES := eco/1_rtl.patch eco/2_model.patch eco/3_bench.patch
FOLD_MOVED := $(foreach fault,hold_one_antenna hold_wrong_bit,tests/cases/faults/$(fault).patch tests/cases/faults/top13_$(fault).patch)
# Changes after the fold: the clamping hold case and the retimed equalizer and Farrow filter.
FOLD_LATER := model/gen_cases.py model/README.rst $(addprefix tests/cases/hold/,count.hex expect.hex params.txt plan.hex stim.hex) \
    rtl/jtr_equalizer.sv rtl/jtr_farrow.sv
comma := ,
FOLD_RECORD ?= the tree of checkout $(shell git describe --always --dirty --abbrev=7) against make top13-src of commit $(FOLD_FROM)
fold_compare = python3 scripts/fold_compare.py --folded $(1) --reference $(FOLD_BEFORE)/build/top13/src --base $(2) \
    $(foreach patch,$(FOLD_PATCHES),--patch $(FOLD_BEFORE)/$(patch) --label $(patch)) \
    $(addprefix --fold-commit ,$(FOLD_MOVED)) $(addprefix --later ,$(FOLD_LATER)) \
    --target "make fold-compare" --build "$(FOLD_RECORD)" --out $(3)

$(FOLD)/exported.txt:
	@git cat-file -e $(FOLD_FROM)^{commit} 2>/dev/null \
	    || { echo "fold: commit $(FOLD_FROM), the last with the patches, is not in this clone"; exit 1; }
	@rm -rf $(FOLD_BEFORE)
	@mkdir -p $(FOLD_BEFORE)
	git archive $(FOLD_FROM) | tar -x -C $(FOLD_BEFORE)
	@git rev-parse $(FOLD_FROM) > $@

$(FOLD_BEFORE)/build/top13/src/applied.txt: $(FOLD)/exported.txt
	$(call run_logged,(cd $(FOLD_BEFORE) && env -u MAKEFLAGS -u MFLAGS make top13-src),$(FOLD)/logs/top13_src.log)

# The table is written whatever the verdict, and committed as runs/fold_compare_2.0.rst.
fold-compare: $(FOLD_BEFORE)/build/top13/src/applied.txt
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

# A folded tree with a line added to the register file, a base whose framer differs from the patched
# copy's while no patch names it, and a folded tree that lacks a loop hold fault.
fold-compare-selftest: $(FOLD_BEFORE)/build/top13/src/applied.txt
	@rm -rf $(FOLD_SELFTEST)
	@mkdir -p $(FOLD_SELFTEST)/folded $(FOLD_SELFTEST)/base $(FOLD_SELFTEST)/unmoved
	cp -r --parents $(FOLD_TREE) $(FOLD_SELFTEST)/folded/
	echo "// spoilt" >> $(FOLD_SELFTEST)/folded/rtl/jtr_regfile.sv
	cd $(FOLD_BEFORE) && cp -r --parents $(FOLD_TREE) $(abspath $(FOLD_SELFTEST))/base/
	sed -i 's/^module jtr_framer/module  jtr_framer/' $(FOLD_SELFTEST)/base/rtl/jtr_framer.sv
	cp -r --parents $(FOLD_TREE) $(FOLD_SELFTEST)/unmoved/
	rm $(FOLD_SELFTEST)/unmoved/tests/cases/faults/hold_wrong_bit.patch
	$(call fold_case,spoilt,$(FOLD_SELFTEST)/folded,$(FOLD_BEFORE),rtl/jtr_regfile.sv: differs)
	$(call fold_case,unpatched,.,$(FOLD_SELFTEST)/base,rtl/jtr_framer.sv: changed by no patch)
	$(call fold_case,unmoved,$(FOLD_SELFTEST)/unmoved,$(FOLD_BEFORE),tests/cases/faults/hold_wrong_bit.patch: listed as changed by the folding commit$(comma) but the same)
	@echo "selftest: fold-compare rejected the spoilt register file, the change that no patch makes and the fault left unmoved"

.PHONY: fold-compare fold-compare-selftest
