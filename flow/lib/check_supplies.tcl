# SUPPLY CONNECTIONS
# Every supply pin of every instance must sit on a supply net, and each supply net must be one connected grid.
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach pin [lrange $open_pins 0 19] {
    puts "supply fault: $pin is on no supply net"
}
if {[llength $open_pins]} {
    error "[llength $open_pins] supply pins are unconnected"
}

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $build_dir/reports/grid_$net_name.rpt
}
puts "supplies: every supply pin connected, VDD and VSS grids whole"
