# NETLIST OF A LAYOUT STAGE
# Fill cells stay out, as in the final netlist.
read_db $::env(STAGE_DB)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(STAGE_NETLIST)
