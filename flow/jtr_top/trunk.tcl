set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc box_center {box} {
    list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
}

# FLOORPLAN BY QUERY
set partitions {}
set delay_lines {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        jtr_path { lappend partitions $inst }
        RM_IHPSG13_2P_256x32_c2_bm_bist { lappend delay_lines $inst }
    }
}
proc by_height {insts} {
    lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $insts
}
set partitions [by_height $partitions]
set delay_lines [by_height $delay_lines]
if {[llength $partitions] != 4 || [llength $delay_lines] != 4} {
    error "trunk: [llength $partitions] partitions and [llength $delay_lines] delay-line SRAMs found, 4 of each expected"
}

set clock_port [$block findBTerm clk]
set clock_pin [lindex [$clock_port getBPins] 0]
lassign [box_center [$clock_pin getBBox]] clock_x clock_y
set core [$block getCoreArea]
set core_top [microns [$core yMax]]

# The spine runs between the partitions' east edges and the SRAMs' west edges. The channel between two
# partition rows is the midpoint of their facing edges.
set spine_west [microns [[[lindex $partitions 0] getBBox] xMax]]
set spine_east [microns [[[lindex $delay_lines 0] getBBox] xMin]]
set spine_x [expr {($spine_west + $spine_east) / 2}]
set channels {}
for {set index 0} {$index < 3} {incr index} {
    set upper [microns [[[lindex $partitions $index] getBBox] yMin]]
    set lower [microns [[[lindex $partitions [expr {$index + 1}]] getBBox] yMax]]
    lappend channels [expr {($upper + $lower) / 2}]
}
lassign $channels channel_north channel_middle channel_south

# The east trunk runs over the SRAMs' control blocks, where their clock pins stand and TopMetal1 is
# free of the SRAM straps.
set sram_pins {}
foreach sram $delay_lines {
    set pins {}
    foreach name {A_CLK B_CLK} {
        lappend pins [$sram findITerm $name]
    }
    lappend sram_pins $pins
}
set east_x [expr {[tcl::mathop::+ {*}[lmap iterm [concat {*}$sram_pins] { lindex [box_center [$iterm getBBox]] 0 }]] / 8.0}]

# TOP REGISTER AREA
# Centroid of the rows east of the partitions in each partition row's band, which runs from channel to
# channel and to the core's edge at the ends.
proc band_centroid {low high} {
    global block spine_west
    set area 0.0
    set moment_x 0.0
    set moment_y 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x1 [expr {max([microns [$box xMin]], $spine_west)}]
        set x2 [microns [$box xMax]]
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
        if {$x2 <= $x1 || $y < $low || $y >= $high} continue
        set width [expr {$x2 - $x1}]
        set area [expr {$area + $width}]
        set moment_x [expr {$moment_x + $width * ($x1 + $x2) / 2}]
        set moment_y [expr {$moment_y + $width * $y}]
    }
    list [expr {$moment_x / $area}] [expr {$moment_y / $area}]
}
set band_edges [list $core_top $channel_north $channel_middle $channel_south [microns [$core yMin]]]
set register_points {}
for {set index 0} {$index < 4} {incr index} {
    lappend register_points [band_centroid [lindex $band_edges [expr {$index + 1}]] [lindex $band_edges $index]]
}

# STAGE CELLS
# Every stage is placed at its point, on the row that holds it, and fixed.
proc trunk_cell {name cell point} {
    global block site_width row_height
    lassign $point x y
    set master [[ord::get_db] findMaster $cell]
    set width [microns [$master getWidth]]
    set x [expr {round(($x - $width / 2) / $site_width) * $site_width}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [microns [$box yMin]] || $y >= [microns [$box yMax]]} continue
        if {$x < [microns [$box xMin]] || $x + $width > [microns [$box xMax]]} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation [ord::microns_to_dbu $x] [$box yMin]
        $inst setPlacementStatus FIRM
        return $inst
    }
    error "trunk: no row holds $name at [format {%.2f %.2f} {*}$point]"
}

proc trunk_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc trunk_input {inst} {
    $inst findITerm A
}

# A net takes its driver's name with _net, since netlist readers refuse a cell and a net of one name.
proc trunk_net {driver loads} {
    global block trunk_nets
    set net [odb::dbNet_create $block [$driver getName]_net]
    $net setSigType CLOCK
    [trunk_output $driver] connect $net
    foreach load $loads {
        if {[$load getNet] ne "NULL"} {
            $load disconnect
        }
        $load connect $net
    }
    lappend trunk_nets $net
    return $net
}

# A run of stages side by side, eastwards from the point, each driving the next.
proc trunk_chain {name cell count point} {
    global site_width
    lassign $point x y
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        set stage [trunk_cell $name$index $cell [list $x $y]]
        if {[llength $chain]} {
            trunk_net [lindex $chain end] [list [trunk_input $stage]]
        }
        lappend chain $stage
        set x [expr {$x + [microns [[$stage getMaster] getWidth]] + 2 * $site_width}]
    }
    return $chain
}

set trunk_nets {}

# STAGES TO THE PARTITIONS
# Inverters, four on the way to each partition, take half the delay of buffers. The partition's
# registers then see the clock as early as the floorplan allows, and the top's registers are held
# back to meet them.
set inverting_cell sg13g2_inv_16
set stage_cell sg13g2_buf_16
set sram_tap_cell sg13g2_buf_8

set root [trunk_cell clk_trunk_root $inverting_cell [list $clock_x [expr {$core_top - $row_height}]]]
set center [trunk_cell clk_trunk_center $inverting_cell [list $spine_x $channel_middle]]
set north [trunk_cell clk_trunk_north $inverting_cell [list $spine_x $channel_north]]
set south [trunk_cell clk_trunk_south $inverting_cell [list $spine_x $channel_south]]

# Partition taps beside each partition's clock pin, clear of its halo
set partition_taps {}
foreach partition $partitions index {0 1 2 3} {
    set pin [$partition findITerm clk]
    lassign [box_center [$pin getBBox]] pin_x pin_y
    lappend partition_taps [trunk_cell clk_trunk_path$index $inverting_cell [list [expr {$spine_west + [lindex $macro_halo 0] + 10}] $pin_y]]
}

# STAGES TO THE TOP
# The top's branch leaves the center through a chain of stages along the spine, which holds the top's
# registers back by the partition's own insertion delay less the tree below the register taps. Its
# hub stands at the spine's east side, where the middle region of the top begins.
# Each SRAM pair blocks Metal1 to Metal4 over 294 um of height and its TopMetal1 carries the SRAM
# straps, so a trunk net with loads on both sides of a pair was routed round it through the spine,
# up to 1.3 mm for 0.3 mm. Every region of the top (north of the north pair, between the pairs, south
# of the south pair) therefore gets a hub of its own, reached from the top's hub along the spine.
set top_x [expr {$spine_east - [lindex $macro_halo 0] - 20}]
set top_delay_stages 1
set chain {}
for {set index 0} {$index < $top_delay_stages} {incr index} {
    set share [expr {($index + 1.0) / ($top_delay_stages + 1)}]
    lappend chain [trunk_cell clk_trunk_delay$index $stage_cell [list [expr {$spine_x + $share * ($top_x - $spine_x)}] $channel_middle]]
}
set top_hub [trunk_cell clk_trunk_top $stage_cell [list $top_x $channel_middle]]

# Region hubs between the register tap and the SRAM tap that each drives
set north_top [microns [[[lindex $delay_lines 0] getBBox] yMax]]
set south_bottom [microns [[[lindex $delay_lines 3] getBBox] yMin]]
set region_x [expr {([lindex $register_points 0 0] + $east_x) / 2}]
set hub_north [trunk_cell clk_trunk_top_north $stage_cell [list $region_x [expr {($north_top + [lindex $register_points 0 1]) / 2}]]]
set hub_middle [trunk_cell clk_trunk_top_middle $stage_cell [list $region_x $channel_middle]]
set hub_south [trunk_cell clk_trunk_top_south $stage_cell [list $region_x [expr {($south_bottom + [lindex $register_points 3 1]) / 2}]]]

set register_taps {}
foreach point $register_points index {0 1 2 3} {
    lappend register_taps [trunk_cell clk_trunk_registers$index $stage_cell $point]
}

# SRAM taps on the pin edge, beyond the halo and the room kept for hold delay cells. An SRAM is a
# sink of its own with no tree below, so five light stages ahead of its tap stand in for the tree.
set sram_delay_stages 5
set sram_taps {}
set sram_chains {}
set sram_tap_offset [expr {[lindex $macro_halo 1] + $delay_cell_depth + 0.5 * $row_height}]
foreach sram $delay_lines pins $sram_pins index {0 1 2 3} {
    set box [$sram getBBox]
    if {[$sram getOrient] eq "MX"} {
        set y [expr {[microns [$box yMax]] + $sram_tap_offset}]
    } else {
        set y [expr {[microns [$box yMin]] - $sram_tap_offset}]
    }
    set sram_chain [trunk_chain clk_trunk_sram${index}_delay $stage_cell $sram_delay_stages [list [expr {$east_x - 14 * $sram_delay_stages - 10}] $y]]
    set tap [trunk_cell clk_trunk_sram$index $sram_tap_cell [list $east_x $y]]
    trunk_net [lindex $sram_chain end] [list [trunk_input $tap]]
    lappend sram_chains $sram_chain
    lappend sram_taps $tap
}

# CLOCK GATES
# The AXI clock gate stands beside its own tap at the north register point. The tree behind it and
# the gate itself take half a nanosecond, so its tap leaves the chain one stage before the top's hub.
# The register file's own gates, which the placer puts, get a tap of their own at the north point
# that the tree builder joins to them. It leaves the top's hub, a level ahead of the register taps,
# since the gates and their registers come after it.
set aclk_gate [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *aclk* [$inst getName]] ? $inst : [continue]} }] 0]
if {$aclk_gate eq ""} {
    error "trunk: no AXI clock gate found"
}
lassign [lindex $register_points 0] north_x north_y
set aclk_tap [trunk_cell clk_trunk_aclk $stage_cell [list [expr {$north_x + 20}] $north_y]]
# A synthesis that gates no register of the top leaves the gate tap out.
set register_gates [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $aclk_gate ? $inst : [continue]} }]
set gate_taps {}
if {[llength $register_gates]} {
    lappend gate_taps [trunk_cell clk_trunk_gates $stage_cell [list [expr {$north_x - 20}] $north_y]]
}
set tap_box [$aclk_tap getBBox]
$aclk_gate setOrient [$aclk_tap getOrient]
$aclk_gate setLocation [expr {[$tap_box xMax] + [ord::microns_to_dbu [expr {4 * $site_width}]]}] [$tap_box yMin]
$aclk_gate setPlacementStatus FIRM

# The gate is kept from the repair below, and the port buffering skips a net with such a load, so
# its enable port gets the input buffer here. The placer places it.
set enable_net [[$block findBTerm aclk_en] getNet]
set enable_loads [$enable_net getITerms]
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] aclk_en_input]
set buffered_net [odb::dbNet_create $block aclk_en_buffered]
foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $buffered_net
}
[$enable_buffer findITerm A] connect $enable_net
[$enable_buffer findITerm X] connect $buffered_net

# NETS
# The port's net keeps the registers until the tree is built and their taps are chosen by place.
set port_net [$clock_port getNet]
[trunk_input $root] connect $port_net
trunk_net $root [list [trunk_input $center]]
trunk_net $center [list [trunk_input $north] [trunk_input $south] [trunk_input [lindex $chain 0]]]
trunk_net $north [lmap tap [lrange $partition_taps 0 1] { trunk_input $tap }]
trunk_net $south [lmap tap [lrange $partition_taps 2 3] { trunk_input $tap }]
foreach stage [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    trunk_net $stage [list [trunk_input $next]]
}
trunk_net [lindex $chain end] [list [trunk_input $top_hub] [trunk_input $aclk_tap]]
trunk_net $top_hub [concat [list [trunk_input $hub_north] [trunk_input $hub_middle] [trunk_input $hub_south]] [lmap tap $gate_taps { trunk_input $tap }]]
trunk_net $hub_north [list [trunk_input [lindex $register_taps 0]] [trunk_input [lindex $sram_chains 0 0]]]
trunk_net $hub_middle [concat [lmap tap [lrange $register_taps 1 2] { trunk_input $tap }] \
    [lmap sram_chain [lrange $sram_chains 1 2] { trunk_input [lindex $sram_chain 0] }]]
trunk_net $hub_south [list [trunk_input [lindex $register_taps 3]] [trunk_input [lindex $sram_chains 3 0]]]

# Taps of the fixed sinks
foreach tap $partition_taps partition $partitions {
    trunk_net $tap [list [$partition findITerm clk]]
}
foreach tap $sram_taps pins $sram_pins {
    trunk_net $tap $pins
}
trunk_net $aclk_tap [list [$aclk_gate findITerm CLK]]

# The register and gate taps drive nothing until the tree is built.
foreach tap [concat $register_taps $gate_taps] {
    set net [odb::dbNet_create $block [$tap getName]_net]
    $net setSigType CLOCK
    [trunk_output $tap] connect $net
}

# WIRE RULE
# Twice the width and five times the spacing on every layer, which keeps two tracks free on either
# side of a trunk wire. At three times the spacing the router filled the second track (0.66 um from
# a Metal4 trunk wire), where the tree builder's own rule already keeps neighbours, and wires there
# gave three quarters of the trunk's coupling. At the third track coupling per micron is about 40%
# of that.
create_ndr -name clock_trunk -width *2 -spacing *5
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set stages [lmap inst [$block getInsts] { expr {[string match clk_trunk_* [$inst getName]] ? $inst : [continue]} }]
foreach inst [concat $stages [list $aclk_gate]] {
    set_dont_touch [$inst getName]
}
puts [format "trunk: spine at x %.2f, east trunk at x %.2f, channels at y %.2f %.2f %.2f" $spine_x $east_x {*}$channels]
foreach point $register_points index {0 1 2 3} {
    puts [format "trunk: register tap %d at %.2f %.2f" $index {*}$point]
}
puts "trunk: [llength $stages] stage cells, [llength $trunk_nets] nets with the rule clock_trunk"

# The trunk's nets, for the coupling figures of the routed top
set channel [open $build_dir/reports/trunk_nets.txt w]
puts $channel [join [lsort [lmap net $trunk_nets { $net getName }]] \n]
close $channel
