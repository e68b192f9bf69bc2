source flow/lib/common.tcl
set top_build $::env(ABSTRACT_TOP)
set out $::env(ABSTRACT_LEF)

read_libraries slow
read_db $top_build/final.odb
write_abstract_lef -bloat_occupied_layers $out

# The top has nothing on TopMetal2 but its supply straps, which the abstract holds as the VDD and
# VSS pins. Its blanket obstruction of that layer is taken out, so that the chip may route over the
# block on TopMetal2 between the straps (Integration notes, Layers over the block).
set channel [open $out]
set text [read $channel]
close $channel
set obstructions [string first "\n  OBS" $text]
set tail [string range $text $obstructions end]
if {$obstructions < 0 || [regsub {\n\s*LAYER TopMetal2 ;\n\s*RECT [^;\n]*;} $tail {} tail] != 1} {
    error "top abstract: the abstract has no single TopMetal2 obstruction to take out"
}
set text [string range $text 0 [expr {$obstructions - 1}]]$tail
set channel [open $out w]
puts -nonewline $channel $text
close $channel
