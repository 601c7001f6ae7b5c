source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/stlb/repair.tcl

# TIE CELLS
# Synthesis maps each constant to one tie cell (hilomap -singleton). The tie-high cell drove
# the set and reset inputs of 50 flops, from the TAP on the west edge to the reset
# synchronizers at the south edge's centre, 120 um away, and the repair does not buffer a tie
# cell's net: sign-off read 0.455 ns of slew against the 0.32 ns limit on the synchronizers'
# SETN pins in the fifth whole build. Each load now gets its own tie cell beside it, before
# the global route (with the router's incremental state open, repair_tie_fanout crashed in
# the detailed placer).
proc split_tie_cells {} {
    foreach tie [list $::tie_high $::tie_low] {
        lassign $tie master port
        repair_tie_fanout -separation 0.5 [get_lib_pins */$master/$port]
    }
    detailed_placement
}

# GLOBAL ROUTE, SLOW CORNER
start_global_session ss $build_dir/5_cts.odb 6_grt_slow split_tie_cells

# REPAIR
# Timing is closed here, ahead of detailed routing, with margins for what routing takes. The
# fourth whole run lost 20 ps of setup from global to detailed route, and its ECO sessions
# then found 114 hold fixes at a 10 ps margin. Its sign-off hold misses at SS were on scan
# inputs (-2.1 ps), which this margin covers at little cost (9 endpoints here).
set setup_margin 35                              ;# ps, the kit's time unit
set hold_margin 20
repair_slow_session 6_grt_slow $setup_margin $hold_margin

# Setup at SS must be within 10 ps of met before detailed routing.
save_global_session 6_grt_slow max -0.01
