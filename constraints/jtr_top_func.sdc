# CLOCKS
# The 146.3 MHz grade's period, unless the run names the 133 MHz grade's (CLK_PERIOD=7.518).
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 6.835}]
create_clock -name clk -period $clk_period [get_ports clk]

# aclk is made by the one clock gate of the AXI clock, which passes clk's high phase in every second
# cycle. It rises on clk edges 1 and 5 and falls on edge 2, so it is high for one half clk period in every two periods,
# not a 50% clock. Every register on aclk takes the rising edge.
set aclk_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *aclk*]
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $aclk_gate -filter "direction == output"]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST
# Functional mode: shift enable and test mode are low, so the reset bypass and the chains are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DESIGN RULES
# The library's fanout limit of 8 also binds nets driven from ports.
set_max_fanout 8 [current_design]

# PORT ENVIRONMENT
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports str*]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_side [at_mean_arrival aclk]

# west samples
set_input_delay {*}$outside -max 3.0 [get_ports ant*]
set_input_delay {*}$outside -min 0.0 [get_ports ant*]

# east streams
set_output_delay {*}$outside -max 3.8 [get_ports str*]
set_output_delay {*}$outside -min 0.0 [get_ports str*]

# AXI slave on aclk
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_side -max 7.5 $axi_inputs
set_input_delay {*}$axi_side -min 0.0 $axi_inputs
set_output_delay {*}$axi_side -max 7.5 $axi_outputs
set_output_delay {*}$axi_side -min 0.0 $axi_outputs

# control and test
set control_inputs [get_ports {rst_n aclk_en scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 3.8 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# rst_n asserts asynchronously into the east port's reset synchronizer and is sampled by the datapath's. With its 3.0 ns outside, its spread is bounded to one clk period, and hold does not apply to an asynchronous assertion.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn clears the AXI slave at once and reaches the registers through synchronizers. With its 7.5 ns outside, its spread is bounded to one aclk period, and hold does not apply to an asynchronous assertion.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]
