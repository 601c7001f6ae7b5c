source flow/stlb/setup.tcl
read_db $build_dir/3_place.odb

# Way 2 turned to face west, away from its channel.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $macro_way_regexp [$inst getName] -> way] && $way == 2} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
write_db $build_dir/case_way2_west.odb
