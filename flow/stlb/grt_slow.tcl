source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/stlb/repair.tcl

# GLOBAL ROUTE, SLOW CORNER
start_global_session ss $build_dir/5_cts.odb 6_grt_slow

# REPAIR
# The detailed route of the last build lost up to 17.5 ps of setup against global route, on
# u_relocate's level_q to current_valid_q paths (runs/signoff_first.rst), so setup is repaired
# with a margin that covers it. The slow corner's hold misses were on scan inputs (-16 ps).
set setup_margin 20                              ;# ps, the kit's time unit
set hold_margin 10
repair_slow_corner $setup_margin $hold_margin
finish_global_session 6_grt_slow

# Setup at SS must be within 10 ps of met before detailed routing.
save_global_session 6_grt_slow max -0.01
