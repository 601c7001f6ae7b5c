source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/parasitics.tcl
source flow/stlb/repair.tcl
load_eco_corner $build_dir/6_eco_slow.odb ff
report_stage 6_eco_fast_start

# FAST CORNER REPAIR
# Hold is repaired only when the fast corner misses. The AXI reset paths' hold buffers were
# taken out in the global route's fast session, so what is there now is what this corner needs.
set hold_margin 10                               ;# ps, the kit's time unit
start_edits
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}
finish_edits
save_stage 6_eco_fast
report_stage 6_eco_fast
