# Outlines of the die, the macros and every logic cell with its name, in nanometres, for
# eco/eco_image.py. Taps and fill are left out.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set boxes [open $::env(ECO_BOXES) w]
set die [$block getDieArea]
puts $boxes "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $boxes "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        puts $boxes "cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $boxes
