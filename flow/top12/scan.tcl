# SPARE FLOPS
# The spare clusters' flops keep their scan pins tied and stay off the chains.
rename scan_flops every_scan_flop
proc scan_flops {} {
    lmap flop [every_scan_flop] { expr {[string match spare_* [$flop getName]] ? [continue] : $flop} }
}

source flow/jtr_top/scan.tcl
