source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/stlb/repair.tcl

# GLOBAL ROUTE, FAST CORNER AFTER THE SETUP REPAIR
# The slow corner's second setup repair resizes cells on paths that the fast session had
# buffered for hold, so hold at FF is repaired again. The margin is 15 ps: the fifth whole
# build left global route with hold at +11 ps at FF, and sign-off on its routed database read
# -1.1 ps (u_regs.event_q[3] to the scan input of u_lookup.request_page_q[122]), so detailed
# routing took at least 12 ps. Paths between 12 and 15 ps are mostly scan shift links, which
# have setup to spare (runs/build_fifth.rst).
start_global_session ff $build_dir/6_grt_setup.odb 6_grt_hold

set hold_margin 15                               ;# ps, the kit's time unit
repair_fast_hold $hold_margin
finish_global_session 6_grt_first
repair_fast_hold $hold_margin
finish_global_session 6_grt

# Hold at FF must be within 5 ps of met before detailed routing.
save_global_session 6_grt min -0.005
