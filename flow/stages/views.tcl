source flow/lib/common.tcl

# The timing view of each corner is written in a session of its own, since with several corners
# loaded every view takes the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
read_libraries $corner
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef
set ::writing_views 1
read_constraints constraints/${block_name}_func.sdc

set views $build_dir/views
file mkdir $views
write_timing_model -library_name ${block_name}_$corner $views/${block_name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$block_name.lef

    # The partition has nothing on TopMetal1 but its supply straps, which the abstract holds as pins.
    # Its blanket obstruction of that layer is taken out, so that the top routes between the straps.
    set channel [open $views/$block_name.lef]
    set text [read $channel]
    close $channel
    set obstructions [string first "\n  OBS" $text]
    set tail [string range $text $obstructions end]
    if {$obstructions < 0 || [regsub {\n\s*LAYER TopMetal1 ;\n\s*RECT [^;\n]*;} $tail {} tail] != 1} {
        error "views: the abstract has no single TopMetal1 obstruction to take out"
    }
    set text [string range $text 0 [expr {$obstructions - 1}]]$tail
    set channel [open $views/$block_name.lef w]
    puts -nonewline $channel $text
    close $channel
}
