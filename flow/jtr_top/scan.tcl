# SPARE FLOPS
# The spare clusters' flops keep their scan pins tied and stay off the chains.
rename scan_flops every_scan_flop
proc scan_flops {} {
    lmap flop [every_scan_flop] { expr {[string match spare_* [$flop getName]] ? [continue] : $flop} }
}

# SCAN CHAINS
# Top flops go to the segment of the partition row that holds them, then split west and east.
set block [ord::get_db_block]
set path_names [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "jtr_path" ? [$inst getName] : [continue]} }]]
set paths [lmap name $path_names { $block findInst $name }]
set rows [lreverse [split_even [sort_by inst_y [scan_flops]] 4]]
set segments {}
foreach row $rows {
    foreach half [split_even [sort_by inst_x $row] 2] {
        lappend segments [u_order $half 1]
    }
}
set segments [keep_synchronizers_whole $segments [synchronizer_pairs $sync_pattern]]

# A segment's first flop takes a partition's scan output, and the interface skew pairs the two, so the
# AXI clock's flops, a tree level earlier, go to the end of their segment.
set aclk_gate [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *aclk* [$inst getName]] ? $inst : [continue]} }] 0]
set aclk_net [[$aclk_gate findITerm GCLK] getNet]
set segments [lmap segment $segments {
    set on_aclk [lmap flop $segment { expr {[[$flop findITerm CLK] getNet] eq $aclk_net ? $flop : [continue]} }]
    concat [lmap flop $segment { expr {$flop in $on_aclk ? [continue] : $flop} }] $on_aclk
}]
report_chains $segments

# Chain 2p + c enters partition p's chain c straight from its scan input, as the RTL wires it, and
# the top segment follows. The partition pins then keep their RTL connection, which the equivalence
# checks compare.
for {set index 0} {$index < $scan_chains} {incr index} {
    set path [lindex $paths [expr {$index / $partition_chains}]]
    set chain [expr {$index % $partition_chains}]
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {[[$path findITerm "scan_in\[$chain\]"] getNet] ne $scan_in} {
        error "scan: [$path getName]/scan_in\[$chain\] is not on scan_in\[$index\]"
    }
    set last [link_chain [lindex $segments $index] [output_net $path "scan_out\[$chain\]"]]
    drive_port $scan_out $last scan_out_buffer_$index
}
