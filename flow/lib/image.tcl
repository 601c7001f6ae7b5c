source flow/stlb/setup.tcl
read_db $build_dir/3_place.odb

# Outlines of the die, the macros, the logic cells and the signal pins, in nanometres, for
# flow/lib/place_image.py. Tap cells are left out.
set block [ord::get_db_block]
set boxes [open $build_dir/reports/3_place.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $boxes "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        puts $boxes "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        set box [$bterm getBBox]
        puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $boxes
