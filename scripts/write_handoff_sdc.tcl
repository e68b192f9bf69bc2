source flow/lib/common.tcl
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC)
set top_build $::env(HANDOFF_TOP)

# The budgets count from the registers' mean clock arrival, which the project's constraints find
# with a procedure of the sign-off tool. The hand-off copy is written out resolved, with the
# reference pins named, so that a chip flow can read it without that tool.
read_libraries slow
read_db $top_build/final.odb
read_spef $top_build/final_slow.spef
set ::clock_tree_built 1
read_sdc constraints/jtr_top_$mode.sdc
write_sdc -no_timestamp $out
