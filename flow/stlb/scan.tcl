source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/stitch.tcl
load_backend $build_dir/3_place.odb 0

# STITCHING
# Chains follow placement within each clock branch, in bands of ten rows.
set band_height 2.7
set chains [plan_scan_chains $scan_chains $band_height clk]
set lockups 0
for {set index 0} {$index < $scan_chains} {incr index} {
    incr lockups [connect_scan_chain $index [lindex $chains $index]]
}
utl::report "scan: $lockups lockup latches"
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose

# CHECKS
set traces [check_scan_chains $scan_chains $scan_enable_port $scan_exclude]
write_scan_chains $build_dir/scan_chains.txt $traces flow/stlb/scan.tcl
write_test_note $build_dir/test_note.rst $traces flow/stlb/scan.tcl

# REPORTS
estimate_parasitics -placement
report_stage 4_scan
save_stage 4_scan
