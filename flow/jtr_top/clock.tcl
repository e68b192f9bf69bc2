# CLOCK TREE
# Leaves drive 8 sinks at most, the library's fanout limit. The delay-line SRAMs' hold requirement
# grows with the slew at their clock pins, so the tree aims at 0.2 ns there. Without a bound on skew
# the builder would spend skew on timing. The bound is half the partition's, since the top's
# registers face the partitions' across 150 ps of interface skew at most.
clock_tree_synthesis -sink_clustering_size 8 -max_slew 0.2 -max_skew 0.05
estimate_parasitics -placement

# PARTITION CLOCKS
# The tree gives each partition's clock pin an early branch, but it lines up the partition's latest
# register, so the partition's registers come early on average. Buffers ahead of the pin move them
# onto the mean of the top's registers. One buffer moves them about 0.13 ns, so a gap under half of
# that stays; the ECO trims what is left after routing.
source flow/jtr_top/balance.tcl
set balance_cell sg13g2_buf_8
set balance_step 0.065
set top_mean [top_mean_arrival]
foreach partition $partitions {
    set pin [get_pins $partition/clk]
    for {set count 0} {$count < 8} {incr count} {
        set gap [partition_gap $partition $top_mean]
        if {$gap < $balance_step} break
        set buffer [insert_buffer -load_pins $pin -buffer_cell $balance_cell \
            -buffer_name ${partition}_clock_delay -net_name ${partition}_clock_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
    }
    puts [format "clock balance: %s with %d buffers, registers %+.3f ns from the top's mean" $partition $count [expr {-$gap}]]
}
report_clock_latency
