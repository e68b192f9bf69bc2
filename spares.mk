# SPARE CELLS
# The clusters on the routed top: their mix, tie-offs, share of the top's cells and reach from every
# top register.
SPARE_CELLS := $(TOP_RESULTS)/flow/spare_cells.txt
SPARE_SELFTEST := $(TOP_RESULTS)/flow/selftest
spare_coverage = python3 scripts/spare_coverage.py --def $(1) --lef $(word 2,$(KIT_LEF)) --out $(2) $(3)

# The report stays whatever its verdict, and a run that ends without one fails here.
$(SPARE_CELLS): $(call hashes,scripts/spare_coverage.py $(TOP_DIR)/final.def)
	@mkdir -p $(@D)
	@$(call spare_coverage,$(TOP_DIR)/final.def,$@) > /dev/null 2>&1 || true
	@grep -q "^spare-cells: \(PASS\|FAIL\)" $@ 2>/dev/null || { echo "spare-cells: no verdict"; exit 1; }

spare-cells: $(SPARE_CELLS)
	@cat $<
	@grep -q "^spare-cells: PASS" $<

# $(call spare_case,CASE,WHAT,FAILURE): the spoilt DEF must fail with the named failure and no other.
define spare_case
	@if $(call spare_coverage,$(SPARE_SELFTEST)/$(1).def,$(SPARE_SELFTEST)/$(1).txt) > $(SPARE_SELFTEST)/$(1).log 2>&1; then \
	    tail -3 $(SPARE_SELFTEST)/$(1).txt; echo "selftest: spare-cells passed the $(2)"; exit 1; \
	fi
	@grep "^FAIL $(3)" $(SPARE_SELFTEST)/$(1).txt && test "$$(grep -c '^FAIL' $(SPARE_SELFTEST)/$(1).txt)" = 1 \
	    || { grep "^FAIL" $(SPARE_SELFTEST)/$(1).txt; echo "selftest: spare-cells failed the $(2) for another reason"; exit 1; }
endef

# A cluster without its XOR, the spine cluster at the north end of the middle band moved 400 um east, a spare
# NAND driving the core reset's port net, a DEF without its nets, and one where the deskew lines'
# registers and the decoupling matrix's swap names, so that the matrix takes the likely region's place,
# and one where the loop filter's step_valid register stands in the core's north-east corner.
spare-cells-selftest: $(SPARE_CELLS)
	@mkdir -p $(SPARE_SELFTEST)
	python3 scripts/spoil_spares.py --def $(TOP_DIR)/final.def --drop spare_05_xor --out $(SPARE_SELFTEST)/spare_missing_cell.def
	python3 scripts/spoil_spares.py --def $(TOP_DIR)/final.def --move spare_12 400 0 --out $(SPARE_SELFTEST)/spare_moved.def
	python3 scripts/spoil_spares.py --def $(TOP_DIR)/final.def --connect spare_03_nand0/Y rst_n --out $(SPARE_SELFTEST)/spare_driving.def
	sed '/^NETS /,/^END NETS/d' $(TOP_DIR)/final.def > $(SPARE_SELFTEST)/spare_no_nets.def
	sed -e 's/u_deskew\./@swap@/g' -e 's/u_decouple\./u_deskew./g' -e 's/@swap@/u_decouple./g' \
	    $(TOP_DIR)/final.def > $(SPARE_SELFTEST)/spare_swapped.def
	$(call spare_case,spare_missing_cell,cluster without its XOR,spare_05 incomplete: xor2 0 of 1)
	$(call spare_case,spare_moved,moved cluster,[0-9]* top registers* over 200 um from a complete cluster)
	$(call spare_case,spare_driving,spare NAND on rst_n,1 spare output connected: spare_03_nand0/Y drives rst_n)
	$(call spare_case,spare_no_nets,DEF without nets,cannot run: .* no NETS section)
	$(call spare_case,spare_swapped,swapped names,region deskew and framer not denser than the rest of the top)
	python3 scripts/spoil_spares.py --def $(TOP_DIR)/final.def --place 'u_loop_filter.step_valid$$_DFF_PP0_' 2630 1640 \
	    --out $(SPARE_SELFTEST)/spare_loop.def
	$(call spare_case,spare_loop,loop filter register in the north-east corner,1 loop filter register within 200 um of fewer than 3 complete clusters)
	@echo "selftest: spare-cells rejected the incomplete cluster, the moved cluster, the connected output, the missing nets, the swapped names and the loop filter register short of room"

.PHONY: spare-cells spare-cells-selftest

# The flow's constraint check takes the spare flops' tied clocks, and must still reject a functional
# flop whose clock pin is tied low.
tied-clock-selftest: $(TOP_DIR)/final.odb
	@mkdir -p $(SPARE_SELFTEST)
	@FLOW_BLOCK=jtr_top $(LAYOUT_RUN) scripts/tied_clock_selftest.tcl > $(SPARE_SELFTEST)/tied_clock.log 2>&1 \
	    || { tail -5 $(SPARE_SELFTEST)/tied_clock.log; echo "selftest: the tied clock run failed"; exit 1; }
	@grep "^selftest: " $(SPARE_SELFTEST)/tied_clock.log

.PHONY: tied-clock-selftest
