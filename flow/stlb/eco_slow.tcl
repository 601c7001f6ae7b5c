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
# where it misses: far loads over the slew limit on the routed parasitics, slew with
# scan_mode free on the repair's own estimate (it changes nothing without a violation of its
# small margin), setup when the worst slack is negative, and hold when the worst slack is
# below the margin. The sixth whole build's flow read +0.2 ps of hold at SS on scan_in[5] to
# u_regs.active_key[1332]/SI, and sign-off in shift read -0.6 ps. An unchanged database needs
# no ECO route.
set setup_margin 5                               ;# ps, the kit's time unit
set hold_margin 10
set slew_margin 5                                ;# percent of the limit
set cap_margin 5
start_edits
split_slow_loads BUFx12f_ASAP7_75t_R
repair_slew
# Registers keep their masters during setup repair, so no clock net changes its pins. Hold
# repair only adds buffers, and with the registers untouchable it stopped with RSZ-3009 on a
# register's output that fed only registers. Gates are not cloned: in the second release 1.2
# build the router laid the clones' nets longer than this session estimated, and the worst
# setup path after the ECO and its two slew misses were at clones (-98 ps, 0.371 ns).
if {[sta::worst_slack_cmd max] < 0} {
    set_dont_touch [all_registers]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
    unset_dont_touch [all_registers]
}
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}
finish_edits
save_stage 6_eco_slow
report_stage 6_eco_slow
