# REGISTER TAPS
# Each register on the port's net moves to the nearest register tap, and each clock gate to the gate tap.
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire has four times the resistance per micron that extraction gave the trees
# below the taps and ten times the trunk's, whose rule doubles the width. The trees route mostly on
# Metal4 and Metal5 and match Metal4's value, so the clock is estimated with it.
set channel [open $platform/setRC.tcl]
if {![regexp -line {^set_layer_rc -layer Metal4 -resistance (\S+) -capacitance (\S+)} [read $channel] -> clock_resistance clock_capacitance]} {
    error "clock: no Metal4 wire values in $platform/setRC.tcl"
}
close $channel
foreach corner $repair_corners {
    set_wire_rc -clock -resistance $clock_resistance -capacitance [expr {$clock_capacitance * $wire_capacitance($corner)}] -corner $corner
}

set port_net [[$block findBTerm clk] getNet]
set register_taps [lsort -dictionary [lmap inst [$block getInsts] { expr {[string match clk_trunk_registers* [$inst getName]] ? $inst : [continue]} }]]
set tap_points [lmap tap $register_taps { $tap getLocation }]
foreach tap $register_taps {
    set tap_nets([$tap getName]) [[$tap findITerm X] getNet]
    set tap_count([$tap getName]) 0
}
set gate_tap [$block findInst clk_trunk_gates]
set gate_nets [expr {$gate_tap eq "NULL" ? {} : [list [[$gate_tap findITerm X] getNet]]}]
# A loop filter's registers and its gains go to the tap that the spare stage chose from the global
# placement (loop_taps.txt), so that the loop's update paths do not cross from one tap's tree to another's.
source flow/jtr_top/loops.tcl
set loop_taps {}
set channel [open $build_dir/reports/loop_taps.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^loop (\d) \d+ (clk_trunk_registers\d)$} $line -> loop tap]} {
        error "clock: line of loop_taps.txt not read: $line"
    }
    dict set loop_taps $loop [$block findInst $tap]
}
close $channel
if {[dict size $loop_taps] != 4} {
    error "clock: loop_taps.txt names [dict size $loop_taps] loops, not 4"
}

proc nearest_tap {x y} {
    global register_taps tap_points
    set best ""
    foreach tap $register_taps point $tap_points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}

set gates 0
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clk_trunk_root"} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        if {![llength $gate_nets]} {
            error "clock: [[$iterm getInst] getName] is a clock gate, and the trunk has no gate tap"
        }
        $iterm disconnect
        $iterm connect [lindex $gate_nets 0]
        incr gates
        continue
    }
    set loop [loop_of [[$iterm getInst] getName]]
    if {$loop ne ""} {
        set best [dict get $loop_taps $loop]
    } else {
        set best [nearest_tap {*}[[$iterm getInst] getLocation]]
    }
    $iterm disconnect
    $iterm connect $tap_nets([$best getName])
    incr tap_count([$best getName])
}
foreach tap $register_taps {
    puts "clock: [$tap getName] takes $tap_count([$tap getName]) sinks"
}
puts "clock: clk_trunk_gates takes $gates clock gates"

# TREES BELOW THE TAPS
# The trunk stays as placed. Each register tap and each clock gate's output gets a tree, with the
# released tree's limits.
set tree_nets [concat [lmap tap $register_taps { [[$tap findITerm X] getNet] getName }] [lmap net $gate_nets { $net getName }]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 -sink_clustering_size 8 -max_slew 0.2 -max_skew 0.05
estimate_parasitics -placement

# TAPS AGAINST EACH OTHER
# Each tree is even within itself, but the trees differ by their size and spread, and the SRAMs and
# gates have none. Every other tap is sized so that its registers come nearest the mean of the
# latest register tap's.
proc sinks_mean {tap} {
    set arrivals {}
    set nets [list [get_nets -of_objects [get_pins -of_objects [get_cells $tap] -filter "direction == output"]]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_register_clock] || [string match */?_CLK [get_full_name $pin]]} {
                lappend arrivals [slow_arrival $pin]
            } else {
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
            }
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

source [flow_script balance.tcl]
set tap_names [lmap tap $register_taps { $tap getName }]
set latest [lindex [lsort -real -decreasing -index 1 [lmap name $tap_names { list $name [sinks_mean $name] }]] 0]
lassign $latest latest_tap target
puts [format "clock: %s is the latest register tap, its registers at %.3f ns" $latest_tap $target]
foreach name [concat $tap_names [lmap cell [get_cells -quiet {clk_trunk_gates clk_trunk_aclk clk_trunk_sram0 clk_trunk_sram1 clk_trunk_sram2 clk_trunk_sram3}] { get_full_name $cell }]] {
    if {$name eq $latest_tap} continue
    set cell [get_cells $name]
    unset_dont_touch $cell
    set best {}
    # A register tap drives the first level of a tree of up to several hundred registers, and is
    # never smaller than buf_4; the leaves balance what the size does not.
    set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
    if {$name in $tap_names} {
        set sizes [lrange $sizes 0 2]
    }
    foreach size $sizes {
        replace_cell $cell $size
        estimate_parasitics -placement
        set gap [expr {[sinks_mean $name] - $target}]
        if {![llength $best] || abs($gap) < abs([lindex $best 0])} {
            set best [list $gap $size]
        }
    }
    replace_cell $cell [lindex $best 1]
    set_dont_touch $cell
    puts [format "clock: %s as %s, its sinks %+.3f ns from the latest register tap" $name [lindex $best 1] [lindex $best 0]]
}

# A register tap whose registers still come more than 50 ps early at its smallest size has too small a
# tree below it for its place in the trunk. It gets a delay stage ahead of it, beside it, and is sized
# again.
foreach name $tap_names {
    if {$name eq $latest_tap || [sinks_mean $name] - $target > -0.05} continue
    set tap [$block findInst $name]
    lassign [$tap getLocation] x y
    set cell [get_cells $name]
    unset_dont_touch $cell
    set delay [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/A] -buffer_name ${name}_delay \
        -net_name ${name}_delay -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.78}]]]
    set_dont_touch $delay
    set best {}
    foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
        replace_cell $cell $size
        estimate_parasitics -placement
        set gap [expr {[sinks_mean $name] - $target}]
        if {![llength $best] || abs($gap) < abs([lindex $best 0])} {
            set best [list $gap $size]
        }
    }
    replace_cell $cell [lindex $best 1]
    set_dont_touch $cell
    puts [format "clock: %s behind a delay stage, as %s, its sinks %+.3f ns from the latest register tap" $name [lindex $best 1] [lindex $best 0]]
}

# An SRAM tap drives two pins alone and hardly moves them with its size, so the last stage ahead of
# it is sized too, as the post-route trim does.
foreach index {0 1 2 3} {
    set name clk_trunk_sram$index
    set stage [get_cells clk_trunk_sram${index}_delay4]
    unset_dont_touch $stage
    set best {}
    foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
        replace_cell $stage $size
        estimate_parasitics -placement
        set gap [expr {[sinks_mean $name] - $target}]
        if {![llength $best] || abs($gap) < abs([lindex $best 0])} {
            set best [list $gap $size]
        }
    }
    replace_cell $stage [lindex $best 1]
    set_dont_touch $stage
    puts [format "clock: clk_trunk_sram%d_delay4 as %s, its SRAM %+.3f ns from the latest register tap" $index [lindex $best 1] [lindex $best 0]]
}
estimate_parasitics -placement

# TOP AGAINST PARTITIONS
# The chain of the top's branch sets its delay in steps of a stage. The top's hub is then sized so
# that the partitions' boundary registers come nearest the mean of the top registers that meet them,
# all four at once. The view gives the mean of a partition's earliest and latest register; the
# partition's layout writes how far its boundary registers stand from that, up to 80 ps early, which
# the routed trim could not make up, since it can only slow the top's taps.
set channel [open build/jtr_path/reports/boundary_offset.txt]
if {![regexp {^boundary registers ([-+][\d.]+) ns} [read $channel] -> boundary_offset]} {
    error "clock: build/jtr_path/reports/boundary_offset.txt not read"
}
close $channel
set meeting_pins [meeting_clock_pins]
proc mean_partition_gap {} {
    global partitions meeting_pins boundary_offset
    set target [meeting_mean $meeting_pins]
    expr {[tcl::mathop::+ {*}[lmap partition $partitions { partition_gap $partition $target }]] / [llength $partitions] - $boundary_offset}
}
set hub [get_cells clk_trunk_top]
unset_dont_touch $hub
set best {}
foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
    replace_cell $hub $size
    estimate_parasitics -placement
    set gap [mean_partition_gap]
    puts [format "clock: top hub %s, partitions' registers %+.3f ns from those they meet" $size [expr {-$gap}]]
    if {![llength $best] || abs($gap) < abs([lindex $best 0])} {
        set best [list $gap $size]
    }
}
replace_cell $hub [lindex $best 1]
set_dont_touch $hub
estimate_parasitics -placement

# Where the top still comes late, the partition branch is made slower, all four partitions alike.
# The delay goes mainly into the north and south stages, which the taps share in pairs. The taps stay
# strong, since the partition's insertion delay grows by about 40 ps for each 0.1 ns of edge at its
# clock pin, and a weak tap (an inv_4 gave 0.22 ns) leaves that edge to the routed net's load.
# The shared stages move the partitions in steps of 60 to 110 ps, the taps in steps of 20 to 40 ps
# and the first stage of the top's chain moves the top in steps of 5 to 50 ps, so the three are
# chosen together.
if {[lindex $best 0] > 0.025} {
    set taps [get_cells clk_trunk_path*]
    set shared [get_cells {clk_trunk_north clk_trunk_south}]
    set first [get_cells clk_trunk_delay0]
    foreach cell [concat $taps $shared $first] {
        unset_dont_touch $cell
    }
    set best_branch {}
    foreach tap_size {sg13g2_inv_16 sg13g2_inv_8} {
        foreach shared_size {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2} {
            foreach first_size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
                foreach tap $taps {
                    replace_cell $tap $tap_size
                }
                foreach stage $shared {
                    replace_cell $stage $shared_size
                }
                replace_cell $first $first_size
                estimate_parasitics -placement
                set gap [mean_partition_gap]
                puts [format "clock: partition taps %s, north and south %s, top's first stage %s, partitions' registers %+.3f ns from those they meet" \
                    $tap_size $shared_size $first_size [expr {-$gap}]]
                if {![llength $best_branch] || abs($gap) < abs([lindex $best_branch 0])} {
                    set best_branch [list $gap $tap_size $shared_size $first_size]
                }
            }
        }
    }
    lassign $best_branch -> tap_size shared_size first_size
    foreach tap $taps {
        replace_cell $tap $tap_size
        set_dont_touch $tap
    }
    foreach stage $shared {
        replace_cell $stage $shared_size
        set_dont_touch $stage
    }
    replace_cell $first $first_size
    set_dont_touch $first
    estimate_parasitics -placement
}

set top_mean [top_mean_arrival]
set target [meeting_mean $meeting_pins]
puts [format "clock: top hub %s, top registers' mean arrival %.3f ns at the slow corner, %d that meet the partitions %.3f ns" \
    [lindex $best 1] $top_mean [llength $meeting_pins] $target]
foreach partition $partitions {
    puts [format "clock: %s registers %+.3f ns from those they meet" $partition [expr {-[partition_gap $partition $target]}]]
}
report_clock_latency
