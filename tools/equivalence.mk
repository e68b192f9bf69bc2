# EQUIVALENCE OF THE PLACED PARTITION
# eqcheck refuses inputs in its own folder, and a job that named its hints through the build link
# ran out of time with no answer. Each job therefore runs in a real folder under build/ (build/ci for
# CI's, the top's folder for the top's), with its inputs in in/ and every other path resolved.
EQUIVALENCE_TOP := jtr_path
EQUIVALENCE_STAGE ?= 4_gpl
EQUIVALENCE_DIR := build/ci/equivalence
EQUIVALENCE_SELFTEST_DIR := build/ci/equivalence_selftest
EQUIVALENCE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIVALENCE_HINTS := build/$(EQUIVALENCE_TOP)/synth/stages
EQUIVALENCE_JOB := tools/equivalence.yaml

# NETLIST AND REFERENCE
$(EQUIVALENCE_DIR)/in/$(EQUIVALENCE_STAGE).v: build/$(EQUIVALENCE_TOP)/$(EQUIVALENCE_STAGE).odb scripts/ci_write_netlist.tcl
	@mkdir -p $(@D)
	CI_DATABASE=$< CI_NETLIST=$@ $(LAYOUT_RUN) scripts/ci_write_netlist.tcl > $(EQUIVALENCE_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/write_netlist.log; exit 1; }

$(EQUIVALENCE_DIR)/in/netlist.v: $(EQUIVALENCE_DIR)/in/$(EQUIVALENCE_STAGE).v scripts/ci_edit_netlist.py
	python3 scripts/ci_edit_netlist.py $< $@ --remove-port scan_out

$(EQUIVALENCE_DIR)/in/reference.v: $(RTL)
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(EQUIVALENCE_TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/reference.findings -o $@ $(RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }

# JOBS
# Takes the job's folder and the one exit status that passes.
define equivalence_job
	@mkdir -p $(1)/in
	@sed -e 's|@TOP@|$(EQUIVALENCE_TOP)|g' \
	    -e "s|@LIBERTY@|$$(for file in $(EQUIVALENCE_LIBERTY); do printf "'%s', " "$$(realpath -e $$file)"; done | sed 's/, $$//')|" \
	    -e "s|@HINTS@|$$(realpath -e $(firstword $(EQUIVALENCE_HINTS)))|" \
	    -e "s|@HINT_LIST@|$$(for path in $(EQUIVALENCE_HINTS); do printf "'%s', " "$$(realpath -e $$path)"; done | sed 's/, $$//')|" \
	    $(EQUIVALENCE_JOB) > $(1)/job.yaml
	@(cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1); status=$$?; \
	case $$status in \
	    0) verdict="equivalent" ;; \
	    1) verdict="not equivalent" ;; \
	    2) verdict="no answer" ;; \
	    3) verdict="the netlist was refused" ;; \
	    4) verdict="the job, a library or the reference was refused" ;; \
	    *) verdict="the checker could not run" ;; \
	esac; \
	sed -n "s/.*Verdict: /verdict: /p" $(1)/run.log; \
	echo "equivalence: $(1): exit $$status, $$verdict"; \
	if [ $$status -ne $(2) ]; then tail -20 $(1)/run.log; exit 1; fi
endef

.PHONY: equivalence equivalence-selftest

equivalence: $(EQUIVALENCE_DIR)/in/netlist.v $(EQUIVALENCE_DIR)/in/reference.v build/$(EQUIVALENCE_TOP)/synth/$(EQUIVALENCE_TOP).v
	$(call equivalence_job,$(EQUIVALENCE_DIR),0)

# The checker must reject the netlist with one gate changed. Success here means that it did.
equivalence-selftest: $(EQUIVALENCE_DIR)/in/netlist.v $(EQUIVALENCE_DIR)/in/reference.v build/$(EQUIVALENCE_TOP)/synth/$(EQUIVALENCE_TOP).v
	@mkdir -p $(EQUIVALENCE_SELFTEST_DIR)/in
	cp $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_DIR)/in/reference.v.boxes $(EQUIVALENCE_SELFTEST_DIR)/in/
	python3 scripts/ci_edit_netlist.py $(EQUIVALENCE_DIR)/in/netlist.v $(EQUIVALENCE_SELFTEST_DIR)/in/netlist.v \
	    --swap-cell sg13g2_nand2_1 sg13g2_nor2_1
	$(call equivalence_job,$(EQUIVALENCE_SELFTEST_DIR),1)
	@echo "selftest: the checker rejected the netlist with one gate changed"

# EQUIVALENCE OF THE ROUTED TOP WITH THE RTL
# The routed top against the sources, with the partitions as boxes and the stages of the top's
# synthesis as hints. Its own job pairs the registers one to one. The spare cells stay in the netlist.
TOP_EQUIVALENCE_DIR := $(TOP_DIR)/equivalence

$(TOP_EQUIVALENCE_DIR)/in/netlist.v: $(TOP_DIR)/final.v scripts/ci_edit_netlist.py
	@mkdir -p $(@D)
	python3 scripts/ci_edit_netlist.py $< $@ --remove-port scan_out

$(TOP_EQUIVALENCE_DIR)/in/reference.v: $(RTL)
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top jtr_top --blackbox jtr_path $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
	    --findings $(TOP_EQUIVALENCE_DIR)/reference.findings -o $@ $(RTL) > $(TOP_EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -20 $(TOP_EQUIVALENCE_DIR)/reference.log; exit 1; }

.PHONY: top-equivalence
top-equivalence: EQUIVALENCE_TOP := jtr_top
top-equivalence: EQUIVALENCE_HINTS := $(TOP_DIR)/synth/stages
top-equivalence: EQUIVALENCE_JOB := tools/equivalence_top.yaml
top-equivalence: $(TOP_EQUIVALENCE_DIR)/in/netlist.v $(TOP_EQUIVALENCE_DIR)/in/reference.v $(TOP_DIR)/synth/jtr_top.v
	$(call equivalence_job,$(TOP_EQUIVALENCE_DIR),0)

# The same top with every register paired one to one, in a folder of its own. Not a sign-off item.
TOP_PAIRED_DIR := $(TOP_DIR)/equivalence_paired

.PHONY: top-equivalence-paired
top-equivalence-paired: EQUIVALENCE_TOP := jtr_top
top-equivalence-paired: EQUIVALENCE_HINTS := $(TOP_DIR)/synth/stages
top-equivalence-paired: EQUIVALENCE_JOB := tools/equivalence_top_paired.yaml
top-equivalence-paired: $(TOP_EQUIVALENCE_DIR)/in/netlist.v $(TOP_EQUIVALENCE_DIR)/in/reference.v $(TOP_DIR)/synth/jtr_top.v
	@mkdir -p $(TOP_PAIRED_DIR)/in
	cp $(TOP_EQUIVALENCE_DIR)/in/netlist.v $(TOP_EQUIVALENCE_DIR)/in/reference.v $(TOP_EQUIVALENCE_DIR)/in/reference.v.boxes $(TOP_PAIRED_DIR)/in/
	$(call equivalence_job,$(TOP_PAIRED_DIR),0)

# The checker must reject the routed top with one functional gate changed and name that gate among its
# suspects. Success here means that it did.
TOP_EQUIVALENCE_SELFTEST_DIR := $(TOP_DIR)/equivalence_selftest

.PHONY: top-equivalence-selftest
top-equivalence-selftest: EQUIVALENCE_TOP := jtr_top
top-equivalence-selftest: EQUIVALENCE_HINTS := $(TOP_DIR)/synth/stages
top-equivalence-selftest: EQUIVALENCE_JOB := tools/equivalence_top.yaml
top-equivalence-selftest: $(TOP_EQUIVALENCE_DIR)/in/netlist.v $(TOP_EQUIVALENCE_DIR)/in/reference.v $(TOP_DIR)/synth/jtr_top.v
	@mkdir -p $(TOP_EQUIVALENCE_SELFTEST_DIR)/in
	cp $(TOP_EQUIVALENCE_DIR)/in/reference.v $(TOP_EQUIVALENCE_DIR)/in/reference.v.boxes $(TOP_EQUIVALENCE_SELFTEST_DIR)/in/
	python3 scripts/ci_edit_netlist.py $(TOP_EQUIVALENCE_DIR)/in/netlist.v $(TOP_EQUIVALENCE_SELFTEST_DIR)/in/netlist.v \
	    --swap-cell sg13g2_nand2_1 sg13g2_nor2_1 > $(TOP_EQUIVALENCE_SELFTEST_DIR)/edit.log
	@cat $(TOP_EQUIVALENCE_SELFTEST_DIR)/edit.log
	$(call equivalence_job,$(TOP_EQUIVALENCE_SELFTEST_DIR),1)
	@instance=$$(sed -n 's/^edit_netlist: \([^ ]*\) changed .*/\1/p' $(TOP_EQUIVALENCE_SELFTEST_DIR)/edit.log); \
	suspect=$$(grep -F -m1 "diagnosis: suspect: $$instance " $(TOP_EQUIVALENCE_SELFTEST_DIR)/run.log) \
	    || { echo "selftest: the checker rejected the routed top but did not name $$instance"; exit 1; }; \
	echo "$${suspect:0:200}"
	@echo "selftest: the checker rejected the routed top with one gate changed and named the gate"
