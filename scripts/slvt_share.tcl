set limit_pct 35.0
set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "build/stlb/6_final.odb"}]

proc give_up {message} {
    puts "slvt_share: ERROR $message"
    exit 2
}

# READ
if {![file exists $input]} {
    give_up "no input $input"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
set loaded [catch {
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach vt {L R SL} {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $platform_dir/lef/fakeram_256x128.lef
        read_verilog $input
        link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "stlb"}]
    }
} message]
if {$loaded} {
    give_up "cannot read $input: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "no design in $input"
}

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
