set limit_pct 35.0
set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "build/stlb/6_final.odb"}]

proc give_up {message} {
    puts "slvt_share: ERROR $message"
    exit 2
}

# READ
source [file join [file dirname [info script]] read_design.tcl]
set block [read_design $input [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "stlb"}]]

# COUNT BY FLAVOUR
# Fill, decap and tap cells carry no logic, so they stay out of the count.
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown [$master getName]
    }
}
if {[llength $unknown] > 0} {
    give_up "cells of no known flavour: [lsort -unique $unknown]"
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    give_up "no standard cells in $input"
}

# VERDICT
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "slvt_share: %s %.1f%% of %d cells are SLVT (LVT %d, RVT %d, SLVT %d), limit %.0f%%, in %s" \
    $verdict $share $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $limit_pct $input]
puts [format "FIGURE slvt_share_pct %.1f" $share]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
