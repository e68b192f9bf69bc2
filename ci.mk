include tools/equivalence.mk

# CONTINUOUS INTEGRATION
# Each step runs in its own make call and keeps its log in build/ci/logs. Every step runs, and the run
# fails if any step failed.
CI_STEPS := tools signoff tracker flow equivalence early floorplan resets
CI_LOGS := build/ci/logs
CI_JOBS ?= 4

.PHONY: ci ci-tools ci-signoff ci-tracker ci-equivalence ci-early ci-floorplan ci-resets

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/summary.txt
	@set -o pipefail; passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step 2>&1 | tee $(CI_LOGS)/$$step.log; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-12s %s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI_LOGS)/summary.txt; \
	done; \
	for step in $(CI_STEPS); do \
	    grep -q "^$$step " $(CI_LOGS)/summary.txt || printf '%-12s not run\n' $$step >> $(CI_LOGS)/summary.txt; \
	done; \
	printf 'total        %9d s\n' $$(( $$(date +%s) - begin )) >> $(CI_LOGS)/summary.txt; \
	echo; echo "CI SUMMARY"; cat $(CI_LOGS)/summary.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# TOOLS
ci-tools:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE) signoff python3; do \
	    path=$$(command -v $$tool) || { echo "ci: $$tool is not installed"; exit 1; }; \
	    echo "$$tool: $$path"; \
	done

# SIGN-OFF OF THE FUNCTION
# The bench runs at both grades' periods, coverage and mutants once.
ci-signoff:
	signoff run signoff/jtr_top_146.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j $(CI_JOBS)
	signoff run signoff/jtr_top.toml --only design,bench --out build/signoff/ci_top_133 -j $(CI_JOBS)

# PHASE TRACKER ALONE
ci-tracker: tracker-probe tracker-probe-selftest

# EQUIVALENCE
ci-equivalence: equivalence equivalence-selftest

# EARLY SIGN-OFF
# The partition on the placement that CI made, and the top, which CI does not place, on its netlist.
ci-early: build/jtr_path/4_gpl.def build/jtr_top/synth/jtr_top.v
	signoff run signoff/jtr_path_146.toml --early build/jtr_path/4_gpl.def --out build/signoff/ci_path_early -j $(CI_JOBS)
	signoff run signoff/jtr_top_146.toml --early build/jtr_top/synth/jtr_top.v --out build/signoff/ci_top_early -j $(CI_JOBS)

# FLOORPLAN
ci-floorplan: check-floorplan-selftest check-floorplan-jtr_path

# RESET CROSSINGS
# On the netlists that the flow step synthesized.
ci-resets: reset-crossings reset-crossings-selftest
