source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/stlb/repair.tcl
set backend_corners {ff}
load_backend $build_dir/6_grt_slow.odb
apply_dont_use
file mkdir $build_dir/reports

# GLOBAL ROUTE, FAST CORNER
# The router's state is not kept in the database, so this session routes globally again.
route_globally 6_grt
report_stage 6_grt_fast_start 0

# REPAIR
set hold_margin 10                               ;# ps, the kit's time unit
repair_fast_corner $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage 6_grt 0

set hold_limit -0.005
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$hold < $hold_limit} {
    save_stage 6_grt_unmet
    error [format "grt: hold %.3f ns at FF is short of %.3f ns at global route" $hold $hold_limit]
}
save_stage 6_grt
