source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
load_backend $build_dir/5_cts.odb
apply_dont_use
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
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
set hold_margin 20                               ;# ps, the kit's time unit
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
# 25 ps short, and the ECO stage takes them, so the hold limit allows for them.
set setup_limit -0.05
set hold_limit -0.03
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$wns < $setup_limit || $hold < $hold_limit} {
    save_stage 6_grt_unmet
    error [format "route: setup %.3f ns or hold %.3f ns is short of %.3f and %.3f ns at global route" \
        $wns $hold $setup_limit $hold_limit]
}

# DETAILED ROUTE
set drc_report $reports/6_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations [count_route_violations $drc_report]

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find nothing. The kit
# has no diode either, so a violation would be repaired by jumpers and routed again.
set antenna_nets [check_antennas -report_file $reports/6_antennas.rpt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report -verbose 1
    set violations [count_route_violations $drc_report]
    set antenna_nets [check_antennas -report_file $reports/6_antennas.rpt]
}
if {$antenna_nets > 0} {
    error "route: $antenna_nets nets break antenna rules"
}

# The database is written ahead of extraction, which drops the router's patches.
save_stage 6_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 6_route 0 $violations
