# EQUIVALENCE OF THE PLACED PARTITION
# eqcheck refuses inputs in its own folder, and a job that named its hints through the build link
# ran out of time with no answer. Each job therefore runs in the real folder under build/ci, with
# its inputs in in/ and every other path resolved.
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
	    -e "s|@HINTS@|$$(realpath -e $(EQUIVALENCE_HINTS))|" $(EQUIVALENCE_JOB) > $(1)/job.yaml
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

# EQUIVALENCE OF THE 1.2 TOP WITH THE 1.2 RTL
# The routed 1.2 top against the 1.2 sources, with the partitions as boxes and the stages of the 1.2
# synthesis as hints. Its own job pairs the registers one to one. The spare cells stay in the netlist.
TOP12_EQUIVALENCE_DIR := $(TOP12)/equivalence

$(TOP12_EQUIVALENCE_DIR)/in/netlist.v: $(TOP12_TOP)/final.v scripts/ci_edit_netlist.py
	@mkdir -p $(@D)
	python3 scripts/ci_edit_netlist.py $< $@ --remove-port scan_out

$(TOP12_EQUIVALENCE_DIR)/in/reference.v: $(TOP12_SRC)/copied.txt
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top jtr_top --blackbox jtr_path $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
	    --findings $(TOP12_EQUIVALENCE_DIR)/reference.findings -o $@ $(TOP12_RTL) > $(TOP12_EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -20 $(TOP12_EQUIVALENCE_DIR)/reference.log; exit 1; }

.PHONY: top12-equivalence
top12-equivalence: EQUIVALENCE_TOP := jtr_top
top12-equivalence: EQUIVALENCE_HINTS := $(TOP12)/synth/stages
top12-equivalence: EQUIVALENCE_JOB := tools/equivalence_top12.yaml
top12-equivalence: $(TOP12_EQUIVALENCE_DIR)/in/netlist.v $(TOP12_EQUIVALENCE_DIR)/in/reference.v $(TOP12)/synth/jtr_top.v
	$(call equivalence_job,$(TOP12_EQUIVALENCE_DIR),0)

# The checker must reject the 1.2 top with one functional gate changed and name that gate among its
# suspects. Success here means that it did.
TOP12_EQUIVALENCE_SELFTEST_DIR := $(TOP12)/equivalence_selftest

.PHONY: top12-equivalence-selftest
top12-equivalence-selftest: EQUIVALENCE_TOP := jtr_top
top12-equivalence-selftest: EQUIVALENCE_HINTS := $(TOP12)/synth/stages
top12-equivalence-selftest: EQUIVALENCE_JOB := tools/equivalence_top12.yaml
top12-equivalence-selftest: $(TOP12_EQUIVALENCE_DIR)/in/netlist.v $(TOP12_EQUIVALENCE_DIR)/in/reference.v $(TOP12)/synth/jtr_top.v
	@mkdir -p $(TOP12_EQUIVALENCE_SELFTEST_DIR)/in
	cp $(TOP12_EQUIVALENCE_DIR)/in/reference.v $(TOP12_EQUIVALENCE_DIR)/in/reference.v.boxes $(TOP12_EQUIVALENCE_SELFTEST_DIR)/in/
	python3 scripts/ci_edit_netlist.py $(TOP12_EQUIVALENCE_DIR)/in/netlist.v $(TOP12_EQUIVALENCE_SELFTEST_DIR)/in/netlist.v \
	    --swap-cell sg13g2_nand2_1 sg13g2_nor2_1 > $(TOP12_EQUIVALENCE_SELFTEST_DIR)/edit.log
	@cat $(TOP12_EQUIVALENCE_SELFTEST_DIR)/edit.log
	$(call equivalence_job,$(TOP12_EQUIVALENCE_SELFTEST_DIR),1)
	@instance=$$(sed -n 's/^edit_netlist: \([^ ]*\) changed .*/\1/p' $(TOP12_EQUIVALENCE_SELFTEST_DIR)/edit.log); \
	suspect=$$(grep -F -m1 "diagnosis: suspect: $$instance " $(TOP12_EQUIVALENCE_SELFTEST_DIR)/run.log) \
	    || { echo "selftest: the checker rejected the 1.2 top but did not name $$instance"; exit 1; }; \
	echo "$${suspect:0:200}"
	@echo "selftest: the checker rejected the 1.2 top with one gate changed and named the gate"

# EQUIVALENCE OF THE 1.3 TOP WITH THE PATCHED RTL
# The routed 1.3 top against the patched sources, as for 1.2. In the checker's copy, the output net
# of the spare flop that the ECO wired in takes the name of the register that the edit list says it
# stands for, since registers are paired by the nets they drive.
TOP13_EQUIVALENCE_DIR := $(TOP13)/equivalence
TOP13_REGISTERS := $(shell sed -n 's/^register //p' $(ECO2_EDITS))

$(TOP13_EQUIVALENCE_DIR)/in/netlist.v: $(TOP13_TOP)/final.v $(ECO2_EDITS) scripts/ci_edit_netlist.py
	@mkdir -p $(@D)
	python3 scripts/ci_edit_netlist.py $< $@.0 --remove-port scan_out
	@set -- $(TOP13_REGISTERS); while [ $$# -ge 2 ]; do \
	    python3 scripts/ci_edit_netlist.py $@.0 $@.1 --rename-output $$1 Q $$2 && mv $@.1 $@.0 || exit 1; \
	    shift 2; \
	done
	@mv $@.0 $@

$(TOP13_EQUIVALENCE_DIR)/in/reference.v: $(TOP13_SRC)/applied.txt
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top jtr_top --blackbox jtr_path $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
	    --findings $(TOP13_EQUIVALENCE_DIR)/reference.findings -o $@ $(TOP13_RTL) > $(TOP13_EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail -20 $(TOP13_EQUIVALENCE_DIR)/reference.log; exit 1; }

.PHONY: top13-equivalence
top13-equivalence: EQUIVALENCE_TOP := jtr_top
top13-equivalence: EQUIVALENCE_HINTS := $(TOP13)/synth/stages
top13-equivalence: EQUIVALENCE_JOB := tools/equivalence_top13.yaml
top13-equivalence: $(TOP13_EQUIVALENCE_DIR)/in/netlist.v $(TOP13_EQUIVALENCE_DIR)/in/reference.v $(TOP13)/synth/jtr_top.v
	$(call equivalence_job,$(TOP13_EQUIVALENCE_DIR),0)

# The checker must reject the 1.3 top whose readback mux is selected by the wrong net. Success here means
# that it did.
TOP13_EQUIVALENCE_SELFTEST_DIR := $(TOP13)/equivalence_selftest

.PHONY: top13-equivalence-selftest
top13-equivalence-selftest: EQUIVALENCE_TOP := jtr_top
top13-equivalence-selftest: EQUIVALENCE_HINTS := $(TOP13)/synth/stages
top13-equivalence-selftest: EQUIVALENCE_JOB := tools/equivalence_top13.yaml
top13-equivalence-selftest: $(TOP13_EQUIVALENCE_DIR)/in/netlist.v $(TOP13_EQUIVALENCE_DIR)/in/reference.v $(TOP13)/synth/jtr_top.v
	@mkdir -p $(TOP13_EQUIVALENCE_SELFTEST_DIR)/in
	cp $(TOP13_EQUIVALENCE_DIR)/in/reference.v $(TOP13_EQUIVALENCE_DIR)/in/reference.v.boxes $(TOP13_EQUIVALENCE_SELFTEST_DIR)/in/
	sed 's/\.S(eco2_ctrl_load)/.S(eco2_ctrl_select_n)/' $(TOP13_EQUIVALENCE_DIR)/in/netlist.v > $(TOP13_EQUIVALENCE_SELFTEST_DIR)/in/netlist.v
	@test "$$(grep -c 'eco2_ctrl_select_n' $(TOP13_EQUIVALENCE_SELFTEST_DIR)/in/netlist.v)" -gt "$$(grep -c 'eco2_ctrl_select_n' $(TOP13_EQUIVALENCE_DIR)/in/netlist.v)" \
	    || { echo "selftest: the spoilt netlist is the same as the good one"; exit 1; }
	$(call equivalence_job,$(TOP13_EQUIVALENCE_SELFTEST_DIR),1)
	@echo "selftest: the checker rejected the 1.3 top with its readback mux selected by the wrong net"
