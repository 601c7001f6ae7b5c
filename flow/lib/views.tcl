source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set name [string tolower $corner]
file mkdir $views_dir

# ONE CORNER
# Each corner has a session of its own. With several loaded, every view would get the slow
# corner's clock-to-output.
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $macro_lib
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc from it, so the views are
# written with the functional constraints minus their drivers.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name stlb_$name -cell_name $design $views_dir/stlb_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/stlb.lef
    write_sdc -no_timestamp $views_dir/stlb.sdc
}
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
