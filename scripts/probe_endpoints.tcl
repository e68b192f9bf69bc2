source flow/lib/common.tcl
open_stage $::env(PROBE_STAGE)
estimate_parasitics -placement

# FAILING ENDPOINTS
# One line an endpoint: slack, group, start, end, cells on the path, and the path's delay split into
# cell and wire increments.
set channel [open $::env(PROBE_OUT) w]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
foreach path $paths {
    set cell_delay 0.0
    set wire_delay 0.0
    set cells 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                set cell_delay [expr {$cell_delay + $step}]
                incr cells
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $arrival
    }
    puts $channel [format "%.3f\t%s\t%s\t%s\t%d\t%.3f\t%.3f" [get_property $path slack] \
        [get_full_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $cells $cell_delay $wire_delay]
}
close $channel
puts "probe: [llength $paths] failing endpoints in $::env(PROBE_OUT)"
