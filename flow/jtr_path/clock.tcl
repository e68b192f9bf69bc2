# CLOCK TREE
# Leaves drive 8 sinks at most, the library's fanout limit. The SRAM's hold requirement grows with
# the slew at its clock pin, so the tree aims at 0.2 ns there. Without a bound on skew the builder
# would spend skew on timing.
clock_tree_synthesis -sink_clustering_size 8 -max_slew 0.2 -max_skew 0.1
report_clock_latency

source flow/jtr_path/boundary.tcl
