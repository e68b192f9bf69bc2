# LOOP REGISTERS
# The loop that a register of the loop filter or of its gains belongs to, or "" for any other. The
# loop's bits of step, kp and ki follow their packed order.
proc loop_of {name} {
    set name [string map {\\ {}} $name]                ;# the database escapes brackets
    if {[regexp {^u_loop_filter\.integral\[(\d)\]} $name -> loop]} {
        return $loop
    }
    if {[regexp {^u_loop_filter\.step\[(\d+)\]} $name -> bit]} {
        return [expr {$bit / 16}]
    }
    if {[regexp {^u_regfile\.k[pi]\[(\d+)\]} $name -> bit]} {
        return [expr {$bit / 12}]
    }
    return ""
}
