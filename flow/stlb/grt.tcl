source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
load_backend $build_dir/5_cts.odb
apply_dont_use
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
# A flat 0.25 left 34,093 markers after the first detailed pass, most of them end-of-line
# rules on M2, which also carries the cell pins' access. M2 and M3 keep more of their
# tracks free, and the upper layers, which global routing left below a third full, take
# the rest.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
set congestion_report $reports/6_congestion.rpt
file delete -force $congestion_report
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose} message]} {
    save_stage 6_grt_congested
    report_stage 6_grt_congested [count_route_violations $congestion_report]
    error "route: global route left overflow ($message), see $congestion_report"
}
estimate_parasitics -global_routing
report_stage 6_grt 0

# REPAIR AT GLOBAL ROUTE
# Hold was repaired with a margin after the tree. Here only real misses are repaired: with a
# 15 ps margin the resizer found 2,874 endpoints and had not finished after 30 minutes.
set hold_margin 0                                ;# ps, the kit's time unit
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
estimate_parasitics -global_routing
report_stage 6_grt_repaired 0

# Detailed routing only starts with timing nearly met, since its repair costs a reroute.
# Hold repair leaves the feedthroughs from axi_aresetn to the AXI readies and valids about
# 25 ps short, and buffers there would break their setup bound, so the hold limit allows
# for them.
set setup_limit -0.05
set hold_limit -0.03
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$wns < $setup_limit || $hold < $hold_limit} {
    save_stage 6_grt_unmet
    error [format "route: setup %.3f ns or hold %.3f ns is short of %.3f and %.3f ns at global route" \
        $wns $hold $setup_limit $hold_limit]
}

save_stage 6_grt
