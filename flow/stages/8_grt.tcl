source flow/lib/common.tcl
set ::clock_tree_built 1
open_corners 7_cts
source [flow_script route.tcl]

# GLOBAL ROUTE
set congestion $build_dir/reports/8_grt.congestion.rpt
file delete $congestion
with_output_to_variable messages { global_route -congestion_report_file $congestion }
puts $messages
estimate_parasitics -global_routing
timing_summary 8_grt_first $repair_corners

# REPAIR ON GLOBAL ROUTES
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
with_output_to_variable messages { global_route -congestion_report_file $congestion }
puts $messages

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/reports/8_grt.antennas.rpt]

# JUDGEMENT
# Detailed routing starts only from a global route without overflow, with setup nearly met. The
# congestion report also lists the gcell edges that go beyond the capacity that the layer
# adjustments leave, which is no overflow.
estimate_parasitics -global_routing
check_constraints
timing_summary 8_grt $repair_corners
report_utilization 8_grt
set crowded 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    set crowded [llength [regexp -all -inline -line {^violation type} [read $channel]]]
    close $channel
}
set setup [worst_slack -max -scene slow]
set overflowed [global_route_overflowed $messages]
puts [format "8_grt: %s, %d gcell edges beyond the adjusted capacity, %d antenna violations, slow setup worst slack %.3f ns" \
    [expr {$overflowed ? "overflow" : "no overflow"}] $crowded $antennas $setup]
if {$overflowed} {
    error "global route: overflow; see $congestion"
}
if {$setup < $route_setup_floor} {
    error [format "global route: slow setup worst slack %.3f ns is below %.3f ns" $setup $route_setup_floor]
}
save_stage 8_grt
