set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set partitions {u_path0 u_path1 u_path2 u_path3}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set top_build build/jtr_top
if {[info exists ::env(FLAT_TOP_BUILD)]} {
    set top_build $::env(FLAT_TOP_BUILD)
}

# A stage before the final one comes as a netlist written from its database and the parasitics it extracted.
set top_netlist $top_build/final.v
set top_parasitics $top_build/final_$corner.spef
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
    set top_netlist $::env(FLAT_TOP_NETLIST)
    set top_parasitics $::env(FLAT_TOP_SPEF)
}

# DESIGN
# The partition comes in as its routed netlist, not its timing view, so that its paths are timed through.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_corner($corner).lib
read_verilog build/jtr_path/views/jtr_path.v
read_verilog $top_netlist
link_design -hier jtr_top

# PARASITICS AND CONSTRAINTS
# The parasitics come first, so that the port budgets' reference register is picked on extracted
# clock arrivals, as sign-off picks it.
read_spef $top_parasitics
foreach partition $partitions {
    read_spef -path $partition build/jtr_path/views/jtr_path_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/jtr_top_$mode.sdc
set_propagated_clock [all_clocks]
