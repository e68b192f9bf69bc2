# OUTLINE
# 52% of the core holds the cells with scan flops and the SRAM at the start of placement.
set core_rows 100                          ;# 378.00 um
set core_sites 3583                        ;# 1719.84 um
set core_margin {3.78 2.88}                ;# y x, one row and six sites
set target_utilization 52.0

# SRAM
set sram_orient MX                         ;# pins face north, into the logic
set sram_halo {10.08 5.04}                 ;# x y, narrow so that hold delay cells sit near the pins
set delay_cell_depth 7.56                  ;# two rows at half density beyond the pin-side halo

# PINS
set pin_layers {Metal3 Metal5}
set west_pins {ant_iq* ant_valid*}

# ROUTING
set signal_layers Metal1-Metal5
set placement_density 0.60

# REPAIR
# Hold repair keeps 0.1 ns in hand: the SRAM inputs ask about 1.1 ns at the slow corner, more with a slower clock edge.
set hold_margin 0.10
set route_setup_floor -0.15                ;# worst setup slack at global route that detailed routing may start from
# Extraction after detailed routing took up to 0.23 ns of setup slack that global routes had shown.
set route_setup_margin 0.10

# SCAN
set scan_chains 2
set scan_in_port scan_in
set scan_out_port scan_out
set sync_pattern *sync*
