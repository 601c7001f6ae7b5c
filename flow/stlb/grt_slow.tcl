source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/stlb/repair.tcl
set backend_corners {ss}
load_backend $build_dir/5_cts.odb
apply_dont_use
file mkdir $build_dir/reports

# GLOBAL ROUTE, SLOW CORNER
route_globally 6_grt_slow
report_stage 6_grt_slow_start 0

# REPAIR
# The detailed route of the last build lost up to 17.5 ps of setup against global route, on
# u_relocate's level_q to current_valid_q paths (runs/signoff_first.rst), so setup is repaired
# with a margin that covers it. The slow corner's hold misses were on scan inputs (-16 ps).
set setup_margin 20                              ;# ps, the kit's time unit
set hold_margin 10
repair_slow_corner $setup_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_slow_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage 6_grt_slow 0

# Detailed routing only starts with timing nearly met, since its repair costs a reroute.
set setup_limit -0.01
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
if {$wns < $setup_limit} {
    save_stage 6_grt_slow_unmet
    error [format "grt: setup %.3f ns at SS is short of %.3f ns at global route" $wns $setup_limit]
}
save_stage 6_grt_slow
