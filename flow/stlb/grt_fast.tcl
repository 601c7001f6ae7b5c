source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/stlb/repair.tcl

# GLOBAL ROUTE, FAST CORNER
# The router's state is not kept in the database, so this session routes globally again. The
# AXI reset paths' hold buffers are removed ahead of the route: removing 22 of them after it
# crashed OpenROAD in the router's net removal.
start_global_session ff $build_dir/6_grt_slow.odb 6_grt_fast {
    set buffers [axi_reset_hold_buffers]
    utl::report "repair: [llength $buffers] hold buffers on the AXI reset paths: $buffers"
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
    }
}

# REPAIR
# At 20 ps, 7,732 endpoints missed at FF (the scan shift links sit 10 to 20 ps above hold), and
# the repair ran for over 15 minutes; the ECO's fast session mends what routing takes.
set hold_margin 12                               ;# ps, the kit's time unit
repair_fast_hold $hold_margin
finish_global_session 6_grt_fast_first

# The hold buffers are estimated from placement until the reroute. In the third release 1.2
# build this session's repair met hold by 12 ps on that estimate, and after the reroute the
# SRAM write data missed by 22.7 ps, where a clock net to the macro's leaf had been laid twice
# as long. The repair runs again on the global routes, as in the slow sessions.
repair_fast_hold $hold_margin
finish_global_session 6_grt_fast

# Hold at FF must be within 5 ps of met before detailed routing.
save_global_session 6_grt_fast min -0.005
