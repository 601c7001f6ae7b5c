source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/stlb/repair.tcl

# GLOBAL ROUTE, SLOW CORNER AFTER THE HOLD BUFFERS
# The fast corner's session adds hold buffers that it can only time at FF. In the fifth whole
# build they cost 45 ps of setup at SS on u_mbist.active_q to the SRAMs' write data, which only
# the ECO then saw (-42 ps on the routed database), and its route of 78 nets ran out of memory
# (runs/build_fifth.rst). This session times SS again with the hold buffers in place and
# repairs setup with the first session's margins, keeping every buffer.
start_global_session ss $build_dir/6_grt_fast.odb 6_grt_setup

set setup_margin 35                              ;# ps, the kit's time unit
set hold_margin 20
repair_slow_session 6_grt_setup $setup_margin $hold_margin -skip_buffer_removal

# Setup at SS must be within 10 ps of met before detailed routing.
save_global_session 6_grt_setup max -0.01
