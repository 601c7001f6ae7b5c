source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/stlb/repair.tcl

# GLOBAL ROUTE, SLOW CORNER
start_global_session ss $build_dir/5_cts.odb 6_grt_slow

# REPAIR
# Timing is closed here, ahead of detailed routing, with margins for what routing takes. The
# fourth whole run lost 20 ps of setup from global to detailed route, and its ECO sessions
# then found 114 hold fixes at a 10 ps margin. Its sign-off hold misses at SS were on scan
# inputs (-2.1 ps), which this margin covers at little cost (9 endpoints here).
set setup_margin 35                              ;# ps, the kit's time unit
set hold_margin 20
repair_slow_corner $setup_margin $hold_margin
finish_global_session 6_grt_slow

# Setup at SS must be within 10 ps of met before detailed routing.
save_global_session 6_grt_slow max -0.01
