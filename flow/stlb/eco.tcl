source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/parasitics.tcl
source flow/stlb/repair.tcl
load_backend $build_dir/6_eco_fast.odb
set reports $build_dir/reports
file mkdir $reports

# An ECO database that the repair sessions left unchanged is the routed one.
set unrouted [unrouted_nets]
utl::report "eco: [llength $unrouted] nets to route"
if {[llength $unrouted] == 0} {
    set violations [count_route_violations $reports/6_route_drc.rpt]
} else {
    # GLOBAL ROUTE
    # The layer adjustments are those of the global route stage.
    set_layer_adjustments
    global_route -congestion_iterations 100 -congestion_report_file $reports/6_eco_congestion.rpt
    drop_routed_guides

    # ECO ROUTE
    # Only the nets that the repair sessions changed are laid again. The first two passes
    # still visit the whole die, about half an hour each with 10 threads. The router stops
    # after ten passes: on the first ECO database its markers stayed at 124 from the 3rd to the
    # 17th pass and rose to 420 by the 20th, at up to 7 minutes a pass.
    set route_passes 10
    set drc_report $reports/6_eco_drc.rpt
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1
    set violations [count_route_violations $drc_report]

    # SECOND ROUND
    # A new buffer's pin can lie under a wire that the router keeps, since that net has no
    # guides, and the short stays (12 of 124 markers on the first ECO database). The wires of
    # every net in a short are cleared, and those nets are routed again.
    set shorted [short_nets $drc_report]
    if {[llength $shorted] > 0} {
        utl::report "eco: [llength $shorted] nets in shorts routed again: $shorted"
        foreach name $shorted {
            set wire [[[ord::get_db_block] findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -congestion_iterations 100 -congestion_report_file $reports/6_eco_congestion.rpt
        drop_routed_guides
        set drc_report $reports/6_eco_second_drc.rpt
        file delete -force $drc_report
        detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1
        set violations [count_route_violations $drc_report]
    }
}
save_stage 6_eco
read_routed_parasitics $build_dir/6_eco.spef
report_stage 6_eco 0 $violations
