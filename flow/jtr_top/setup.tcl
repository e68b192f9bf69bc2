# OUTLINE
# The partitions stand in a column on the west; the die is 1.6 times as wide as it is high.
set aspect_ratio 1.6
set edge_margin 30.24                      ;# partitions from the west, north and south die edges
set channel 20.16                          ;# between partitions
set core_margin {3.78 2.88}                ;# y x, one row and six sites
set partition_orients {R0 MX R0 MX}        ;# u_path0 at the north

# DELAY-LINE SRAMS
# One per partition row, back to back in pairs like the partitions' own SRAMs.
set sram_orients {MX R0 MX R0}
set sram_east_gap 20.16                    ;# east output pins; the registers stand along the SRAM pin edge
set macro_halo {10.08 5.04}                ;# x y, narrow so that hold delay cells sit near the SRAM pins
set delay_cell_depth 7.56                  ;# two rows at half density beyond the pin-side halo

# PINS
set north_pins {clk aclk_en rst_n s_axi_*}
set south_pins {scan_en test_mode scan_in* scan_out*}
set west_layers {Metal3 Metal5}
set west_pin_spread 40.0                   ;# beyond the partition's own sample pins
set north_layers {Metal2 Metal4}

# ROUTING
set signal_layers Metal1-TopMetal1
set placement_density 0.50

# REPAIR
# Hold repair keeps 0.1 ns in hand: the SRAM inputs ask about 1.1 ns at the slow corner, more with a slower clock edge.
set hold_margin 0.10
set route_setup_floor -0.15                ;# worst setup slack at global route that detailed routing may start from
# Extraction after detailed routing took up to 0.23 ns of setup slack that global routes had shown.
set route_setup_margin 0.10

# SCAN
# Chain 2p+c runs through a top segment and then chain c of partition p.
set scan_chains 8
set partition_chains 2
set sync_pattern *sync*
