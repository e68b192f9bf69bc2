# CLOCK TREE
# Leaves drive 8 sinks at most, the library's fanout limit. The SRAM's hold requirement grows with
# the slew at its clock pin, so the tree aims at 0.2 ns there. Without a bound on skew the builder
# would spend skew on timing.
clock_tree_synthesis -sink_clustering_size 8 -max_slew 0.2 -max_skew 0.1
report_clock_latency

# ROOT AT THE PIN
# The clock pin sits on the east edge, some 900 um of wire from the tree's root. Without a cell at the
# pin the timing view took that wire as the pin's capacitance (88 fF), which slowed the top's driver
# and put the view's clock 22 ps later than flat timing found. A buffer beside the pin drives the wire
# from inside the partition.
set clock_port [[ord::get_db_block] findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set pin_x [ord::dbu_to_microns [$pin_box xMin]]
insert_buffer -net clk -buffer_cell sg13g2_buf_8 -buffer_name clkbuf_pin -net_name clk_pin \
    -location [list [expr {$pin_x - 12.0}] $pin_y]
report_clock_latency

source flow/jtr_path/boundary.tcl
