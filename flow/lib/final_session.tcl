# One corner's cell libraries, the SRAM's view, the final database and its extracted parasitics,
# for the sessions that read the finished block: the views, their comparison and the bad input
# of that comparison.
proc load_final_corner {corner} {
    set_thread_count $::thread_count
    source $::platform_dir/liberty_suppressions.tcl
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_liberty $::macro_lib
    read_db $::build_dir/6_final.odb
    read_spef $::build_dir/6_final.spef
}
