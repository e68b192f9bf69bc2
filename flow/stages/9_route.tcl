source flow/lib/common.tcl
set ::clock_tree_built 1
open_corners 8_grt
source [flow_script route.tcl]

# DETAILED ROUTE
# A fixed thread count keeps the router's result the same from run to run.
set_thread_count 8
set violations $build_dir/reports/9_route.drc.rpt
detailed_route -output_drc $violations -verbose 1 {*}$detailed_route_args

# FILL
# Plain fill cells only, since the decap cells break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $build_dir/reports/9_route.antennas.rpt]
set channel [open $violations]
set markers [llength [regexp -all -inline -line {^violation type} [read $channel]]]
close $channel
puts "9_route: $markers router violations, $antennas antenna violations"

# The database is saved before extraction, which drops the router's patches.
save_stage 9_route
if {$markers || $antennas} {
    error "9_route: $markers router violations and $antennas antenna violations are left; the database is saved for a look"
}

# PARASITICS
extract_corners $repair_corners $build_dir/reports/9_route
read_corner_parasitics $repair_corners $build_dir/reports/9_route
timing_summary 9_route $repair_corners
report_utilization 9_route
