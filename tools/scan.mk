# SCAN SHIFT SIMULATION
# $(call scan_simulate,FILE_LIST,LOG) runs the bench scan_bench in four states, with the cells' specify
# blocks off and the SRAM model's functional branch.
scan_simulate = $(SIMULATOR) sim -f $(1) --top scan_bench --threads 4 -nospecify --timescale 1ns/1ps -DFUNCTIONAL > $(2) 2>&1
