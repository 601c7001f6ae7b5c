source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/stlb/repair.tcl

# GLOBAL ROUTE, SLOW CORNER AFTER THE LAST HOLD BUFFERS
# The fast session before this one adds hold buffers that it times at FF only, where setup has
# over 200 ps to spare. The second release 1.2 build added 1,979 of them there, and its routed
# database then missed setup at SS by up to 101 ps on paths that the SS session before them
# had met by 33 ps. This session times SS with every buffer in place and repairs setup with the
# earlier margins, so detailed routing starts from a database whose SS setup was measured.
start_global_session ss $build_dir/6_grt.odb 6_grt_final

set setup_margin 35                              ;# ps, the kit's time unit
set hold_margin 20
repair_slow_session 6_grt_final $setup_margin $hold_margin -skip_buffer_removal

# Setup at SS must be within 10 ps of met before detailed routing.
save_global_session 6_grt_final max -0.01
