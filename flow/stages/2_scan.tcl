source flow/lib/common.tcl
open_stage 1_floorplan

# SCAN FLOPS
# Each reset flop becomes its scan twin of the same drive. The instance is made anew
# because the twin has more pins, and it keeps the register's name.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> q_only drive]} continue
    set twin [[ord::get_db] findMaster sg13g2_sdfrbp${q_only}_$drive]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# CLOCK GATES
# Inferred gates come with their test enable tied off; in shift every gate must pass the clock.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
    if {$net ne "NULL"} {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]} }] 0]
        if {![string match sg13g2_tie* $driver]} continue
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gates
}
puts "scan: $gates clock gates take scan_en as test enable"

save_stage 2_scan
