source flow/stlb/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
# A routed database (CHECK_STAGE=routed) is held to the plan's routed estimate, and its fill is
# not counted.
set routed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "routed"}]
set size_report $build_dir/reports/2_floorplan.size
set failures 0
set open_items 0
set listed_misses 0

proc check {condition what} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / $::units}]
}

if {![file exists $database] || ![file exists $size_report]} {
    puts "FAIL missing $database or $size_report"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# INSTANCES BY KIND
set macros {}
set cells {}
set tap_area 0.0
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {$routed && [$master getType] eq "CORE_SPACER"} {
        continue
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# UTILIZATION
# The floorplan stage records the scan netlist's cell area, the base of the routed estimate.
set channel [open $size_report]
set netlist_area [lindex [read $channel] 1]
close $channel
set planned [expr {($routed_area_factor * $netlist_area + $tap_area + $macro_area) / $core_area}]
set placed [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
# A miss may land only as a row of signoff/pending that gives this figure, and a row with no miss
# under it fails as stale.
set utilization_text [format "planned utilization %.3f (routed estimate), target %.2f +- 0.005" $planned $utilization]
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending_row ""
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "floorplan:utilization"} {
            set pending_row $line
        }
    }
    close $channel
}
set listed [expr {$pending_row ne "" && [string first [format "%.3f" $planned] $pending_row] >= 0}]
if {abs($planned - $utilization) <= 0.005} {
    check {$pending_row eq ""} "$utilization_text, no pending row"
} elseif {$listed} {
    puts "MISS $utilization_text, listed in $pending_file"
    incr listed_misses
} else {
    check 0 "$utilization_text, [expr {$pending_row eq "" ? "no pending row" : "pending row gives another figure"}]"
}
if {$routed} {
    check {$placed <= $planned + 0.01} [format "routed utilization %.3f within 0.01 of the routed estimate %.3f" $placed $planned]
} else {
    check {$placed <= $utilization + 0.01} [format "placed utilization %.3f leaves room for the tree and repair" $placed]
}
set width [um [$core dx]]
set height [um [$core dy]]
check {abs($width / $height - $aspect_ratio) <= 0.01} [format "core %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]

# MACROS
check {[llength $macros] == 8} "[llength $macros] macros"
set ways {}
foreach inst $macros {
    if {[regexp $macro_way_regexp [$inst getName] -> way]} {
        dict set ways $way $inst
    }
}
check {[lsort [dict keys $ways]] eq {0 1 2 3 4 5 6 7}} "ways found: [lsort [dict keys $ways]]"
set order [lsort -integer -index 1 [lmap {way inst} $ways {list $way [[$inst getBBox] xMin]}]]
check {[lmap item $order {lindex $item 0}] eq {0 1 2 3 4 5 6 7}} "macro row west to east: [lmap item $order {lindex $item 0}]"
foreach {way inst} $ways {
    set box [$inst getBBox]
    set expected [expr {$way % 2 == 0 ? "MY" : "R0"}]
    check {[$inst getOrient] eq $expected} "way $way orientation [$inst getOrient], expected $expected (pins face [expr {$way % 2 == 0 ? "east" : "west"}])"
    check {[um [expr {[$core yMax] - [$box yMax]}]] < 0.3} "way $way against the north edge"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "way $way fixed ([$inst getPlacementStatus])"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
        "way $way inside the core"
}
for {set way 0} {$way < 7} {incr way} {
    if {![dict exists $ways $way] || ![dict exists $ways [expr {$way + 1}]]} continue
    set west [[dict get $ways $way] getBBox]
    set east [[dict get $ways [expr {$way + 1}]] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    if {$way % 2 == 0} {
        check {$gap >= $channel_min && $gap <= $channel_max} [format "channel of pair %d is %.2f um" [expr {$way / 2}] $gap]
    } else {
        check {$gap >= 0} [format "pairs apart by %.2f um between ways %d and %d" $gap $way [expr {$way + 1}]]
    }
}
if {[dict exists $ways 0] && [dict exists $ways 7]} {
    set west_strip [um [expr {[[[dict get $ways 0] getBBox] xMin] - [$core xMin]}]]
    set east_strip [um [expr {[$core xMax] - [[[dict get $ways 7] getBBox] xMax]}]]
    foreach {side strip} [list west $west_strip east $east_strip] {
        check {abs($strip - $side_strip) <= 1.0} [format "%s strip %.2f um, planned about %.0f um" $side $strip $side_strip]
    }
}

# KEEP-OUTS
set intruders {}
set keepout [expr {round(($macro_keepout - 0.01) * $units)}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [$box xMin] - $keepout && [$cell_box xMin] < [$box xMax] + $keepout &&
            [$cell_box yMax] > [$box yMin] - $keepout && [$cell_box yMin] < [$box yMax] + $keepout} {
            lappend intruders [$cell getName]
        }
    }
}
check {[llength $intruders] == 0} "no cell within $macro_keepout um of a macro ([llength $intruders] found: [lrange $intruders 0 4])"

# CHANNEL DENSITY
if {[dict size $ways] == 8} {
    set row_bottom [[[dict get $ways 0] getBBox] yMin]
    set channel_used 0.0
    set channel_free 0.0
    set band_used 0.0
    set band_top [expr {$row_bottom - $keepout}]
    set band_free [expr {[um [$core dx]] * [um [expr {$band_top - [$core yMin]}]]}]
    set channel_boxes {}
    for {set pair 0} {$pair < 4} {incr pair} {
        set x1 [expr {[[[dict get $ways [expr {2 * $pair}]] getBBox] xMax] + $keepout}]
        set x2 [expr {[[[dict get $ways [expr {2 * $pair + 1}]] getBBox] xMin] - $keepout}]
        lappend channel_boxes [list $x1 $x2]
        set channel_free [expr {$channel_free + [um [expr {$x2 - $x1}]] * [um [expr {[$core yMax] - $row_bottom}]]}]
    }
    foreach cell $cells {
        set box [$cell getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
        if {$y < $band_top} {
            set band_used [expr {$band_used + $area}]
        } elseif {$y >= $row_bottom} {
            foreach range $channel_boxes {
                if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
                    set channel_used [expr {$channel_used + $area}]
                }
            }
        }
    }
    set channel_density [expr {$channel_used / $channel_free}]
    set band_density [expr {$band_used / $band_free}]
    check {$channel_density < $band_density} [format "channel density %.3f below the south band's %.3f" $channel_density $band_density]
}

# PINS
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set unassigned {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        lappend unassigned $name
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side left }
    if {[$box xMax] >= [$die xMax]} { set side right }
    if {[$box yMin] <= [$die yMin]} { set side bottom }
    if {[$box yMax] >= [$die yMax]} { set side top }
    if {$side ne $expected} {
        lappend misplaced "$name on $side, expected $expected"
    }
    if {[string range $layer 1 end] > [string range [lindex $signal_layers 1] 1 end]} {
        lappend misplaced "$name on $layer"
    }
    if {$name eq $centre_pin} {
        set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - $die_centre}]]
        check {abs($offset) <= 1.0} [format "%s at the centre of the south edge (%.2f um off)" $centre_pin $offset]
    }
}
check {[llength $unassigned] == 0} "every signal port has a side ([llength $unassigned] without: [lrange $unassigned 0 4])"
check {[llength $misplaced] == 0} "every port on its side and layer ([llength $misplaced] wrong: [lrange $misplaced 0 4])"

# ROUTING LAYERS
check {[lindex $signal_layers 1] eq "M7"} "signals route up to [lindex $signal_layers 1]"
# On a routed database the wires are the sign-off's routing check's, against the top layer
# of the specification's limits (M7); this OpenROAD gives no shapes of a wire to Tcl.
set signal_on_power_layers {}
foreach net [expr {$routed ? {} : [$block getNets]}] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getGeometry] {
            set layer [[$shape getTechLayer] getName]
            if {$layer in {M8 M9}} {
                lappend signal_on_power_layers [$net getName]
                break
            }
        }
    }
}
if {$routed} {
    puts "INFO signal wires on M8 and M9 left to the sign-off's routing check (top layer M7)"
} else {
    check {[llength $signal_on_power_layers] == 0} "no signal wire on M8 or M9 ([llength $signal_on_power_layers] found)"
}

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check {[llength $unconnected] == 0} "every supply pin connected ([llength $unconnected] open: [lrange $unconnected 0 4])"
foreach net {VDD VSS} {
    set net_object [$block findNet $net]
    check {$net_object ne "NULL" && [llength [$net_object getSWires]] > 0} "$net has a grid"
}

# VT MIX
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_counts $vt
    }
}
set vt_total [tcl::mathop::+ {*}[dict values $vt_counts]]
set slvt_share [expr {double([dict get $vt_counts SL]) / max($vt_total, 1)}]
check {$slvt_share <= $slvt_share_max} [format "SLVT on %.1f%% of %d cells (at most %.0f%%)" [expr {100 * $slvt_share}] $vt_total [expr {100 * $slvt_share_max}]]

# SCAN
set scan_in_bits [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
set scan_out_bits [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_out\[\d+\]$}]]
check {$scan_in_bits == $scan_chains && $scan_out_bits == $scan_chains} "scan ports: $scan_in_bits in, $scan_out_bits out"
set plain_flops {}
set scan_flops 0
set stitched 0
set enable_open 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFFHQN|DFFLQN)} $master]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            lappend plain_flops [$inst getName]
        }
    } elseif {[regexp {^SDF} $master]} {
        incr scan_flops
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            incr stitched
        }
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            incr enable_open
        }
    }
}
check {[llength $plain_flops] == 0} "every core flop is a scan flop ($scan_flops scan, [llength $plain_flops] plain: [lrange $plain_flops 0 4])"
check {$enable_open == 0} "every scan enable connected ($enable_open open)"
if {$stitched == 0} {
    puts "OPEN chains not stitched yet: $scan_chains chains of about [expr {$scan_flops / $scan_chains}] flops are still to be built"
    incr open_items
} elseif {$routed} {
    # Repair puts buffers of every kind on a routed chain; make check-chains traces those.
    check {$stitched == $scan_flops} "$stitched of $scan_flops scan inputs connected"
    puts "INFO chain lengths on a routed database left to make check-chains"
} else {
    check {$stitched == $scan_flops} "$stitched of $scan_flops scan inputs connected"
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set length 0
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set visited {}
        while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
            dict set visited [$net getName] 1
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^SDF} $master] && $pin eq "SI"} {
                    incr length
                    set next [[$inst findITerm QN] getNet]
                } elseif {[regexp {^(BUF|INV|DLL|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            set next [$output getNet]
                        }
                    }
                }
            }
            set net $next
        }
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check {$longest > 0 && ($longest - $shortest) <= 0.01 * $longest} "chain lengths $shortest to $longest within 1%"
}

# LEGALITY
set illegal [catch {check_placement} message]
check {!$illegal} "cells legally placed $message"

if {$failures > 0} {
    puts "check_floorplan: FAIL ($failures failed, $listed_misses listed, $open_items open) on $database"
    exit 1
}
if {$open_items + $listed_misses > 0} {
    puts "check_floorplan: OPEN ($listed_misses listed in $pending_file, $open_items open, none failed) on $database"
} else {
    puts "check_floorplan: PASS on $database"
}
exit 0
