# CLOCKS
# The 146.3 MHz grade's period, unless the run names the 133 MHz grade's (CLK_PERIOD=7.518).
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 6.835}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST
# The chains are timed in the shift mode, so scan_en is held off here.
set_case_analysis 0 [get_ports scan_en]

# DESIGN RULES
# The library's fanout limit of 8 also binds nets driven from ports.
set_max_fanout 8 [current_design]

# PORT ENVIRONMENT
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The partition's timing views are written without the clock's driver, which the model would count into every arc.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west samples
set west_inputs [get_ports {ant_iq[*] ant_valid[*]}]
set_input_delay {*}$outside -max 5.5 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# exchange
# The exchange comes from the other partitions' output registers over at most 2.0 ns of the top's
# wires, so it leaves more of the period inside than the other inputs do.
set exchange_inputs [get_ports {xi_iq[*] xi_valid[*]}]
set exchange_outputs [get_ports {xo_iq[*] xo_valid}]
set_input_delay {*}$outside -max 4.5 $exchange_inputs
set_input_delay {*}$outside -min 0.0 $exchange_inputs
set_output_delay {*}$outside -max 5.5 $exchange_outputs
set_output_delay {*}$outside -min 0.0 $exchange_outputs

# stream and timing error
set stream_outputs [get_ports {str_soft[*] str_dec[*] str_valid ted_err[*] ted_valid}]
set_output_delay {*}$outside -max 5.5 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# phase update
# The phase update and the configuration bus come from the top's registers, as the exchange comes from
# the other partitions', and leave as much inside.
set phase_inputs [get_ports {phase_step[*] phase_skip phase_valid}]
set_input_delay {*}$outside -max 4.5 $phase_inputs
set_input_delay {*}$outside -min 0.0 $phase_inputs

# resets
# Each reset reaches every register of the partition through a buffer tree, and comes from the top's
# synchronizer, so it is given more of the period inside.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$outside -max 4.5 $reset_inputs
set_input_delay {*}$outside -min 0.0 $reset_inputs

# configuration bus
set config_inputs [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 4.5 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set_output_delay {*}$outside -max 5.5 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5.5 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 5.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
