# RESET CROSSINGS
# The synthesized top and partition, read with the kit's slow Liberty: registers that sample the core reset's
# asynchronous clear, and kept registers that take datapath state while the datapath reset is asserted.
# RESET_BUILD names another build's folder, for example one synthesized from an older commit, and
# RESET_LABEL the run that made it.
RESET_BUILD ?= build
RESET_LABEL ?= the synthesis of checkout $(shell git describe --always --dirty --abbrev=7)
RESET_DIR ?= build/reset_crossings
RESET_SELFTEST := $(RESET_DIR)/selftest
RESET_NETLISTS = $(RESET_BUILD)/jtr_top/synth/jtr_top.v $(RESET_BUILD)/jtr_path/synth/jtr_path.v
RESET_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
RESET_MODE := --function-mode test_mode=0 --function-mode scan_en=0

# $(call reset_check,TOP,PARTITION,REPORT,LIBERTY)
reset_check = python3 scripts/reset_crossings.py check --top $(1) --partition $(2) $(addprefix --liberty ,$(4)) \
    --top-kept u_regfile. --top-kept u_axi_slave. --partition-kept u_regs. $(RESET_MODE) --out $(3)
reset_crossings = $(call reset_check,$(1),$(2),$(3),$(RESET_LIBERTY))
reset_spoil = python3 scripts/reset_crossings.py spoil $(addprefix --liberty ,$(RESET_LIBERTY)) $(RESET_MODE)

reset-crossings: $(RESET_NETLISTS)
	@mkdir -p $(RESET_DIR)
	$(call reset_crossings,$(word 1,$^),$(word 2,$^),$(RESET_DIR)/reset_crossings.txt) --label "$(RESET_LABEL)"

# $(call reset_case,CASE,WHAT,TOP,PARTITION[,LIBERTY]): the check must reject the spoilt input.
define reset_case
	@if $(call reset_check,$(3),$(4),$(RESET_SELFTEST)/$(1).txt,$(or $(5),$(RESET_LIBERTY))) \
	        > $(RESET_SELFTEST)/$(1).log 2>&1; then \
	    tail -3 $(RESET_SELFTEST)/$(1).log; echo "selftest: reset-crossings passed the $(2)"; exit 1; \
	fi
endef

# $(call reset_names,CASE,FAILURE): the rejection names the failure.
define reset_names
	@grep -m1 "^$(2)" $(RESET_SELFTEST)/$(1).log \
	    || { tail -5 $(RESET_SELFTEST)/$(1).log; echo "selftest: reset-crossings rejected $(1) without '$(2)'"; exit 1; }
endef

# $(call reset_cannot,CASE,REASON): the check stops with the reason.
define reset_cannot
	@grep "^reset-crossings: FAIL, cannot run: $(2)" $(RESET_SELFTEST)/$(1).log \
	    || { tail -5 $(RESET_SELFTEST)/$(1).log; echo "selftest: reset-crossings rejected $(1) for another reason"; exit 1; }
endef

# $(call reset_only,CASE,FAILURE): every failure of the case is of this kind.
define reset_only
	@! grep "^FAIL" $(RESET_SELFTEST)/$(1).log | grep -v "^$(2)" \
	    || { echo "selftest: reset-crossings rejected $(1) for another reason too"; exit 1; }
endef

# The present netlists pass. The spoilt ones: the partition's status qualifier tied open, the register file's
# qualifiers tied open, path_rst_n cleared from rst_n as before the core reset was synchronized, a second
# reader on the first stage of east_sync, a line that does not parse, a cell that no Liberty holds, a
# netlist cut short, a missing netlist, a netlist that is not text and a missing Liberty.
reset-crossings-selftest: RESET_TOP = $(word 1,$^)
reset-crossings-selftest: RESET_PATH = $(word 2,$^)
reset-crossings-selftest: $(RESET_NETLISTS)
	@rm -rf $(RESET_SELFTEST) && mkdir -p $(RESET_SELFTEST)
	@$(call reset_crossings,$(RESET_TOP),$(RESET_PATH),$(RESET_SELFTEST)/present.txt) > $(RESET_SELFTEST)/present.log 2>&1 \
	    || { tail -5 $(RESET_SELFTEST)/present.log; echo "selftest: reset-crossings failed the present netlists"; exit 1; }
	@tail -1 $(RESET_SELFTEST)/present.log
	$(reset_spoil) --netlist $(RESET_PATH) --reset-port rst_n --unqualify u_regs. --out $(RESET_SELFTEST)/path_open.v
	$(call reset_case,path_open,partition without its status qualifier,$(RESET_TOP),$(RESET_SELFTEST)/path_open.v)
	$(call reset_names,path_open,FAIL unqualified: jtr_path u_regs.status)
	$(call reset_only,path_open,FAIL unqualified: jtr_path u_regs.status)
	$(reset_spoil) --netlist $(RESET_TOP) --partition $(RESET_PATH) --reset-pin rst_n --unqualify u_regfile. \
	    --out $(RESET_SELFTEST)/top_open.v
	$(call reset_case,top_open,top without the register file's qualifiers,$(RESET_SELFTEST)/top_open.v,$(RESET_PATH))
	$(call reset_names,top_open,FAIL unqualified: jtr_top u_regfile.clamp)
	$(call reset_names,top_open,FAIL unqualified: jtr_top u_regfile.frame_slip)
	$(call reset_names,top_open,FAIL unqualified: jtr_top u_regfile.ack_rdata)
	$(call reset_only,top_open,FAIL unqualified: jtr_top u_regfile.)
	$(reset_spoil) --netlist $(RESET_TOP) --partition $(RESET_PATH) --reconnect path_rst_n RESET_B rst_n \
	    --out $(RESET_SELFTEST)/top_raw.v
	$(call reset_case,top_raw,top whose datapath reset is cleared from rst_n,$(RESET_SELFTEST)/top_raw.v,$(RESET_PATH))
	$(call reset_names,top_raw,FAIL raw crossing: jtr_top u_regfile.clamp)
	$(call reset_names,top_raw,FAIL raw crossing: jtr_top u_regfile.frame_slip)
	$(call reset_names,top_raw,FAIL raw crossing: jtr_top u_regfile.ack_rdata)
	$(call reset_names,top_raw,FAIL raw crossing: jtr_path u_regs.status)
	$(call reset_only,top_raw,FAIL raw crossing: )
	$(reset_spoil) --netlist $(RESET_TOP) --partition $(RESET_PATH) --reconnect u_regfile.run D 'east_sync[0]' \
	    --out $(RESET_SELFTEST)/top_fanout.v
	$(call reset_case,top_fanout,top with a second reader on east_sync[0],$(RESET_SELFTEST)/top_fanout.v,$(RESET_PATH))
	$(call reset_names,top_fanout,FAIL raw crossing: jtr_top east_sync\[0\] takes the raw domain's u_core_rst_sync.stage\[1\]$$)
	$(call reset_only,top_fanout,FAIL raw crossing: jtr_top east_sync\[0\] )
	sed '/^endmodule/i\  reg stray;' $(RESET_TOP) > $(RESET_SELFTEST)/top_line.v
	$(call reset_case,top_line,top with a line that does not parse,$(RESET_SELFTEST)/top_line.v,$(RESET_PATH))
	$(call reset_cannot,top_line,.*top_line.v:[0-9]*: unparsed statement beginning 'reg')
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nand2_9 /' $(RESET_PATH) > $(RESET_SELFTEST)/path_cell.v
	$(call reset_case,path_cell,partition with an unknown cell,$(RESET_TOP),$(RESET_SELFTEST)/path_cell.v)
	$(call reset_cannot,path_cell,.*cell sg13g2_nand2_9 of .* is in no Liberty read)
	head -n 50000 $(RESET_TOP) > $(RESET_SELFTEST)/top_short.v
	$(call reset_case,top_short,top cut short,$(RESET_SELFTEST)/top_short.v,$(RESET_PATH))
	$(call reset_cannot,top_short,.*the module jtr_top has no endmodule)
	$(call reset_case,path_missing,missing partition,$(RESET_TOP),$(RESET_SELFTEST)/missing.v)
	$(call reset_cannot,path_missing,netlist .*missing.v is missing)
	printf 'module jtr_path(\377);\n' > $(RESET_SELFTEST)/path_binary.v
	$(call reset_case,path_binary,partition that is not text,$(RESET_TOP),$(RESET_SELFTEST)/path_binary.v)
	$(call reset_cannot,path_binary,netlist .*path_binary.v is unreadable)
	$(call reset_case,liberty_missing,missing Liberty,$(RESET_TOP),$(RESET_PATH),$(RESET_SELFTEST)/missing.lib)
	$(call reset_cannot,liberty_missing,Liberty .*missing.lib is missing)
	@echo "selftest: reset-crossings passed the present netlists and rejected the open qualifiers of both levels," \
	    "the raw datapath reset, the second reader of a synchronizer, the unparsed line, the unknown cell, the cut" \
	    "netlist, the missing and the binary netlist and the missing Liberty"

.PHONY: reset-crossings reset-crossings-selftest
