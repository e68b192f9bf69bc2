set mode func
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
source scripts/flat_design.tcl
source scripts/clock_arrivals.tcl

proc clock_names {pin} {
    lsort [lmap clock [get_property $pin clocks] { get_full_name $clock }]
}

proc slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Count, mean, earliest and latest of a set of arrivals.
proc spread {values} {
    format "%d, mean clock arrival %.3f ns, earliest %.3f ns, latest %.3f ns" [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set channel [open $report w]
puts $channel "CLOCK FIGURES $mode $corner"
puts $channel "top netlist $top_netlist, parasitics $top_parasitics"

# Drivers without parasitics count only where they drive something; the SRAMs' unused outputs don't.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set idle 0
foreach {line name} [regexp -all -inline -line {^\s+(\S+)\s*$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    } else {
        incr idle
    }
}
puts $channel "parasitics: $unannotated loaded drivers unannotated, $idle idle drivers unannotated"

# TOP REGISTERS
# The same set as flat timing's top mean: registers and SRAM clock pins outside the partitions, spare
# flops left out. Each arrival is midway between early and late, at the rising edge.
set spare [llength [get_pins -quiet -hierarchical spare_*/* -filter "is_register_clock == true"]]
set top_arrivals {}
set by_clock {}
set srams {}
foreach clock_pin [top_clock_pins] {
    set time [arrival $clock_pin]
    lappend top_arrivals $time
    foreach clock [clock_names $clock_pin] {
        dict lappend by_clock $clock $time
    }
    if {[get_property [get_cells -of_objects $clock_pin] ref_name] eq $sram_cell} {
        lappend srams $clock_pin
    }
}
set top_mean [mean $top_arrivals]
puts $channel "TOP REGISTERS"
puts $channel "top registers: [spread $top_arrivals], SRAM clock pins [llength $srams], spare flops left out $spare"
foreach clock [lsort [dict keys $by_clock]] {
    puts $channel "top registers $clock: [spread [dict get $by_clock $clock]]"
}

# PARTITIONS
# Inside is the partition's own insertion delay, from its clock pin to the mean of its registers.
puts $channel "PARTITIONS"
set all_arrivals $top_arrivals
set partition_arrivals {}
foreach clock_pin [get_pins -hierarchical */* -filter "is_register_clock == true"] {
    if {[regexp {^(u_path[0-3])/} [get_full_name $clock_pin] -> partition]} {
        dict lappend partition_arrivals $partition [arrival $clock_pin]
    }
}
foreach partition $partitions {
    set pin [get_pins $partition/clk]
    set pin_time [arrival $pin]
    set inside_arrivals [dict get $partition_arrivals $partition]
    lappend all_arrivals {*}$inside_arrivals
    set inside_mean [mean $inside_arrivals]
    puts $channel [format "partition %s: clock pin arrival %.3f ns, slew %.3f ns, registers %s, %+.3f ns from the top's mean, inside %.3f ns" \
        $partition $pin_time [slew $pin] [spread $inside_arrivals] [expr {$inside_mean - $top_mean}] \
        [expr {$inside_mean - $pin_time}]]
}
foreach partition $partitions {
    lassign [interface_skew $partition] worst pairs pair inside
    set boundary_mean [expr {[llength $inside] ? [mean $inside] : 0}]
    puts $channel [format "skew %s: %.3f ns over %d register pairs, boundary registers %+.3f ns from the top's mean, worst %s" \
        $partition $worst $pairs [expr {$boundary_mean - $top_mean}] [join $pair " to "]]
}

# SRAMS
puts $channel "SRAMS"
foreach clock_pin [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $srams] {
    puts $channel [format "sram %s: clock arrival %.3f ns, slew %.3f ns" [get_full_name $clock_pin] [arrival $clock_pin] [slew $clock_pin]]
}

# INSERTION DELAY
# What the chip sees at the clk port: every register of the block, flat.
puts $channel "INSERTION DELAY"
puts $channel "all registers: [spread $all_arrivals]"
puts $channel "END"
close $channel
