source flow/stlb/setup.tcl
read_db $build_dir/3_place.odb

# Outlines of the die, the macros and the cells, in nanometres, for flow/lib/place_image.py.
set block [ord::get_db_block]
set boxes [open $build_dir/reports/3_place.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
