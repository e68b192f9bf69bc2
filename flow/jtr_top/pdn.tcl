# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Top power stays on TopMetal1 and TopMetal2; Metal5 carries only via landings.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 3.2 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 straps are their supply pins, joined from the TopMetal2 straps above.
define_pdn_grid -name partitions -macro -cells jtr_path -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# DELAY-LINE SRAMS
# A TopMetal1 strap lies on each Metal4 supply stripe of the two regular halves, joined by stacked vias.
define_pdn_grid -name delay_lines -macro -cells $sram_cell -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid delay_lines -layer TopMetal1 -width 4.42 -spacing 4.42 -pitch 17.68 -offset 6.145 -number_of_straps 16 -starts_with POWER
add_pdn_stripe -grid delay_lines -layer TopMetal1 -width 4.42 -spacing 4.42 -pitch 17.68 -offset 427.065 -number_of_straps 16 -starts_with POWER
add_pdn_connect -grid delay_lines -layers {Metal4 TopMetal1}
add_pdn_connect -grid delay_lines -layers {TopMetal1 TopMetal2}
