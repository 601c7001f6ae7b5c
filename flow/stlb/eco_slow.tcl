source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/parasitics.tcl
source flow/stlb/repair.tcl
load_eco_corner $build_dir/6_route.odb ss
report_stage 6_eco_slow_start

# SLOW CORNER REPAIR
# The global route sessions repaired with margins, so the routed database is changed only
# where it misses: slew with scan_mode free always (it changes nothing without a violation
# of its small margin),
# setup and hold only when the corner's worst slack is negative. An unchanged database needs
# no ECO route.
set setup_margin 5                               ;# ps, the kit's time unit
set hold_margin 10
set slew_margin 5                                ;# percent of the limit
set cap_margin 5
start_edits
repair_slew
# Registers keep their masters during setup repair, so no clock net changes its pins. Hold
# repair only adds buffers, and with the registers untouchable it stopped with RSZ-3009 on a
# register's output that fed only registers.
if {[sta::worst_slack_cmd max] < 0} {
    set_dont_touch [all_registers]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    unset_dont_touch [all_registers]
}
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}
finish_edits
save_stage 6_eco_slow
report_stage 6_eco_slow
