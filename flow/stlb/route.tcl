source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/parasitics.tcl
load_backend $build_dir/6_grt_final.odb 1 0
set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
set drc_report $reports/6_route_drc.rpt
file delete -force $drc_report
# The router stops after 30 passes, so a few markers it cannot clear are left to the ECO
# stage instead of taking another 34 passes.
set route_passes 30
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1
set violations [count_route_violations $drc_report]

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find nothing. The kit
# has no diode either, so a violation would be repaired by jumpers and routed again.
set antenna_nets [check_antennas -report_file $reports/6_antennas.rpt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report -droute_end_iter $route_passes -verbose 1
    set violations [count_route_violations $drc_report]
    set antenna_nets [check_antennas -report_file $reports/6_antennas.rpt]
}
if {$antenna_nets > 0} {
    error "route: $antenna_nets nets break antenna rules"
}

# The database is written ahead of extraction, which drops the router's patches.
save_stage 6_route
read_routed_parasitics $build_dir/6_route.spef
constrain_backend
report_stage 6_route 0 $violations
