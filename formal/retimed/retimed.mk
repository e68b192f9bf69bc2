# RETIMED UNITS AGAINST RELEASE 1.3
# Each retimed unit is proved equal at its ports to its 1.3 form by formal property checking on a
# miter of the two forms. The history's slot spacing, which the Farrow proof assumes, is proved
# beside them.
RETIMED_BASE := 9d5eddc
RETIMED_FORMAL_DIR := build/formal/retimed
RETIMED_SELFTEST_DIR := build/formal/retimed_selftest
RETIMED_PROOFS := history:prove equalizer:registers equalizer:sum_ur equalizer:sum_ui equalizer:datapath \
    farrow:registers farrow:stage1 farrow:stage2 farrow:output
RETIMED_FORMAL := formal/retimed/prove.sh

# 1.3 FORMS
# The module is renamed so that both forms can be read into one miter.
$(RETIMED_FORMAL_DIR)/base/.done: formal/retimed/retimed.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	for unit in jtr_equalizer jtr_farrow; do \
	    git show $(RETIMED_BASE):rtl/$$unit.sv | sed "s/^module $$unit\$$/module $${unit}_13/" > $(@D)/$${unit}_13.sv; \
	    grep -q "^module $${unit}_13\$$" $(@D)/$${unit}_13.sv || { echo "retimed-equivalence: $$unit not renamed"; exit 1; }; \
	done
	@touch $@

.PHONY: retimed-equivalence retimed-equivalence-selftest

retimed-equivalence: $(RETIMED_FORMAL_DIR)/base/.done
	$(RETIMED_FORMAL) $(RETIMED_FORMAL_DIR) rtl $(RETIMED_FORMAL_DIR)/base pass $(RETIMED_PROOFS)

# Each spoilt form must give a counterexample in the part of the proof that covers it.
retimed-equivalence-selftest: $(RETIMED_FORMAL_DIR)/base/.done
	python3 formal/retimed/spoil.py rtl $(RETIMED_SELFTEST_DIR)
	@failed=0; for case in $$(cat $(RETIMED_SELFTEST_DIR)/cases); do \
	    $(RETIMED_FORMAL) $(RETIMED_SELFTEST_DIR)/$$case/run $(RETIMED_SELFTEST_DIR)/$$case/rtl $(RETIMED_FORMAL_DIR)/base fail \
	        $$(cat $(RETIMED_SELFTEST_DIR)/$$case/proofs) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "selftest: a spoilt form was not rejected"; exit 1; fi; \
	echo "selftest: every spoilt form was rejected"
