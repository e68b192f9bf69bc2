lassign $argv top out
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_2P_256x32_c2_bm_bist
file mkdir $out

set_thread_count 4

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro.lef

# Scan flops come in after the floorplan, delay cells only with hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dly* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll* sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
if {$top eq "jtr_top"} {
    read_rtl -top $top -blackbox jtr_path $sources
} else {
    read_rtl -top $top $sources
}

# REGISTERS AND CLOCK GATES
# The top's registers keep their enables as multiplexers, as the release 2.0 top's did (synthesis then
# gated none behind the asynchronous datapath reset). Its trunk balances register taps, and 117
# gates behind the one gate tap put top registers up to 0.8 ns away from the partitions' boundary.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# The partition's registers next to its ports keep their enables as multiplexers. Behind a gate of
# their own they saw the clock up to 150 ps before the rest of the boundary, and the top pairs each of
# them with its own registers across the bus.
# Only the exchange input words u[a][0] meet the port; the second tap word u[a][1] takes its gate.
# Eight bits may share a gate, against four or five by the gate's drive alone: the clock tree builder
# buffers behind it, and the partition keeps its start utilization.
if {$top eq "jtr_path"} {
    set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8 -except {u_detector.str_* u_detector.ted_* u_equalizer.u??]?0]* u_equalizer.first
        u_farrow.step_q* u_farrow.skip_q* u_farrow.xo_* u_history.sample_q* u_regs.wdata_q* u_regs.addr_q* u_regs.cfg_rdata*}
}

read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# A release made in metal on a routed base builds its operators as the base's synthesis did, so that
# the sign-off can prove the new netlist against that layout. The choices of every run are kept.
set like {}
if {[info exists ::env(SYNTH_LIKE)]} {
    set like [list -like $::env(SYNTH_LIKE)]
}
# The partition builds at high effort: at 6.835 ns the medium build took some 2,800 um2 more.
set effort {}
if {$top eq "jtr_path"} {
    set effort [list -effort high]
}
synthesize -stages $out/stages {*}$effort {*}$like
write_hints $out/hints
report_choices > $out/choices.txt

# RESULTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
