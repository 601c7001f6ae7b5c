source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/stlb/repair.tcl

# GLOBAL ROUTE, FAST CORNER
# The router's state is not kept in the database, so this session routes globally again.
start_global_session ff $build_dir/6_grt_slow.odb 6_grt_fast

# REPAIR
set hold_margin 20                               ;# ps, the kit's time unit
repair_fast_corner $hold_margin
finish_global_session 6_grt

# Hold at FF must be within 5 ps of met before detailed routing.
save_global_session 6_grt min -0.005
