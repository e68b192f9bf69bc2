source flow/lib/common.tcl
set top_build $::env(TRIAL_TOP)
set out $::env(TRIAL_LIB)

# The routed top's own timing model in the function mode at the slow corner, written as the
# partition's views are, to see whether the chip could time the block through one.
set ::clock_tree_built 1
read_libraries slow
read_db $top_build/final.odb
read_spef $top_build/final_slow.spef
set ::writing_views 1
read_constraints constraints/jtr_top_func.sdc
write_timing_model -library_name jtr_top_slow $out
