# SCAN CHAINS
# Chain 0 takes the northern half of the flops and chain 1 the southern half, both entering and leaving on the east edge.
set block [ord::get_db_block]
lassign [split_even [sort_by inst_y [scan_flops]] 2] south north
set chains [list [u_order $north 1] [u_order $south 0]]
set chains [keep_synchronizers_whole $chains [synchronizer_pairs $sync_pattern]]
report_chains $chains

for {set index 0} {$index < $scan_chains} {incr index} {
    set scan_in [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set scan_out [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
    set last [link_chain [lindex $chains $index] $scan_in]
    drive_port $scan_out $last scan_out_buffer_$index
}
