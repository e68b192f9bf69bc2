# SCAN CHAINS
# Chain 0 takes the northern half of the flops and chain 1 the southern half, both entering and leaving on the east edge.
set block [ord::get_db_block]
lassign [split_even [sort_by inst_y [scan_flops]] 2] south north
set chains [list [u_order $north 1] [u_order $south 0]]
set chains [keep_synchronizers_whole $chains [synchronizer_pairs $sync_pattern]]

# The first and last flop of a chain meet the top's flops across the scan ports, and the top balances
# its clock against the registers next to the ports, which have no clock gate of their own. So a
# chain starts and ends on the nearest flop that the clock reaches without a gate, and no synchronizer
# stage goes to either end.
proc gated {flop} {
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            return 1
        }
    }
    return 0
}
proc end_flop {chain} {
    global sync_pattern
    foreach flop $chain {
        if {![gated $flop] && ![string match $sync_pattern [$flop getName]]} {
            return $flop
        }
    }
    error "scan: no flop of a chain is clocked without a gate"
}
set chains [lmap chain $chains {
    set first [end_flop $chain]
    set chain [concat [list $first] [lsearch -all -inline -exact -not $chain $first]]
    set last [end_flop [lreverse $chain]]
    concat [lsearch -all -inline -exact -not $chain $last] [list $last]
}]
report_chains $chains

for {set index 0} {$index < $scan_chains} {incr index} {
    set scan_in [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set scan_out [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
    set last [link_chain [lindex $chains $index] $scan_in]
    drive_port $scan_out $last scan_out_buffer_$index
}
