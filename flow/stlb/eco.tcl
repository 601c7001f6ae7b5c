source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/lib/parasitics.tcl
source flow/stlb/repair.tcl
load_backend $build_dir/6_eco_fast.odb 1 0
set reports $build_dir/reports
file mkdir $reports

# The router stops before its stubborn-tiles pass, the fifth, which -droute_end_iter counts as
# 4 (its passes count from 0 to the limit). On the fifth and sixth whole builds that pass grew
# the session from 37 GB to 49 GB and the kernel killed it, with the markers unchanged at 99
# and 100 since the second pass. The marker round takes what is left.
set route_passes 3
set route_attempts 3

# An ECO database that the repair sessions left unchanged is the routed one, and so are its
# markers.
file delete -force $reports/6_eco_drc.rpt $reports/6_eco_second_drc.rpt
set unrouted [unrouted_nets]
utl::report "eco: [llength $unrouted] nets to route"
if {[llength $unrouted] == 0} {
    file copy $reports/6_route_drc.rpt $reports/6_eco_drc.rpt
    set violations [count_route_violations $reports/6_eco_drc.rpt]
} else {
    # GLOBAL AND ECO ROUTE
    # Only the nets that the repair sessions changed are laid again. The first two passes
    # still visit the whole die, about half an hour each with 10 threads.
    set violations [route_cleared_nets $reports/6_eco_drc.rpt $reports/6_eco_congestion.rpt]

    # SECOND ROUND
    # A new buffer's pin can lie under a wire that the router keeps, since that net has no
    # guides, and the short stays (12 of 124 markers on the first ECO database). The wires of
    # every net in a short are cleared, and those nets are routed again.
    set shorted [short_nets $reports/6_eco_drc.rpt]
    if {[llength $shorted] > 0} {
        # puts, since the logger reads brackets in a message as its own fields.
        puts "eco: [llength $shorted] nets in shorts routed again: $shorted"
        foreach name $shorted {
            clear_net_wire [[ord::get_db_block] findNet $name]
        }
        set violations [route_cleared_nets $reports/6_eco_second_drc.rpt $reports/6_eco_congestion.rpt]
    }
}
save_stage 6_eco
read_routed_parasitics $build_dir/6_eco.spef
constrain_backend
report_stage 6_eco 0 $violations
