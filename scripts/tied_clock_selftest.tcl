source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage final

# SPARE FLOPS
with_output_to_variable found { check_constraints }
puts $found
if {![regexp {(\d+) spare flops with their clock tied} $found -> spares] || $spares == 0} {
    error "selftest: the routed top shows no spare flop with its clock tied"
}

# TIED FUNCTIONAL FLOP
# The first top register that is not a spare gets its clock pin tied low by a new tie cell.
set block [ord::get_db_block]
set flop {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set flop $inst
        break
    }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] selftest_tie]
set net [odb::dbNet_create $block selftest_tie_net]
[$tie findITerm L_LO] connect $net
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $net
if {![catch {check_constraints} message]} {
    error "selftest: the constraint check passed [$flop getName] with its clock tied low"
}
if {$message ne "constraints leave gaps"} {
    error "selftest: the constraint check failed [$flop getName] for another reason: $message"
}
puts "selftest: the constraint check took $spares spare flops and rejected [$flop getName] with its clock tied low"
