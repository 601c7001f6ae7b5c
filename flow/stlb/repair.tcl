# REPAIR BY CORNER
# Sign-off times one corner at a time. With both corners loaded, clk_axi's latency mixes them,
# and the flow saw hold misses of up to 78 ps that the fast corner alone does not have
# (runs/eco_second.rst). The repairs from global routing on therefore run in sessions of one
# corner each: slew, setup and the slow corner's hold at SS, then the fast corner's hold at FF.
# The global route sessions and the ECO sessions share these procedures.

# GLOBAL ROUTE
# A flat 0.25 left 34,093 markers after the first detailed pass, most of them end-of-line
# rules on M2, which also carries the cell pins' access. M2 and M3 keep more of their
# tracks free, and the upper layers, which global routing left below a third full, take
# the rest (runs/route_first.rst, runs/grt_second.rst).
proc set_layer_adjustments {} {
    set_global_routing_layer_adjustment M2 0.60
    set_global_routing_layer_adjustment M3 0.45
    set_global_routing_layer_adjustment M4 0.30
    set_global_routing_layer_adjustment M5-M7 0.20
}

# A global route session loads one corner and routes from the given database. It reads the
# constraints once the global routes' parasitics are in, so that the port budgets count from
# the register nearest the mean clock arrival with wires. Read before them, the budgets of the
# fifth whole build counted from a register picked without wires, and sign-off found 20.3 ps
# of setup on l1_rsp_ready that the flow had not seen (runs/build_sixth.rst).
# A prepare command edits the netlist before the global route.
proc start_global_session {corner database stage {prepare {}}} {
    set ::backend_corners [list $corner]
    load_backend $database 1 0
    apply_dont_use
    if {$prepare ne ""} {
        uplevel #0 $prepare
    }
    file mkdir $::build_dir/reports
    route_globally $stage
    constrain_backend
    report_stage ${stage}_start 0
}

# After repair, the moved and new cells are legalized and their nets routed globally again.
proc finish_global_session {stage} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::build_dir/reports/${stage}_congestion.rpt
    check_placement -verbose
    estimate_parasitics -global_routing
    report_stage $stage 0
}

# Detailed routing only starts with timing nearly met, since its repair costs a reroute: the
# session saves its database when the worst slack of its kind (max or min) reaches the limit
# in ns, and fails otherwise.
proc save_global_session {stage kind limit} {
    set slack [expr {[sta::worst_slack_cmd $kind] * 1e9}]
    if {$slack < $limit} {
        save_stage ${stage}_unmet
        error [format "%s: worst %s slack %.3f ns is short of %.3f ns at global route" $stage $kind $slack $limit]
    }
    save_stage $stage
}

# Global route to no overflow; with overflow the database is saved under the stage's name
# with _congested and the stage fails.
proc route_globally {stage} {
    set report $::build_dir/reports/${stage}_congestion.rpt
    file delete -force $report
    set_layer_adjustments
    if {[catch {global_route -congestion_iterations 100 -congestion_report_file $report -verbose} message]} {
        save_stage ${stage}_congested
        report_stage ${stage}_congested [count_route_violations $report]
        error "$stage: global route left overflow ($message), see $report"
    }
    estimate_parasitics -global_routing
}

# SLOW CORNER
# The flow times scan_mode at 0, so nets that it alone drives are constant there and
# repair_design passes them over, while sign-off checks their slew in every mode. One inverter
# of the reset bypass drove 73 loads at 1.9 ns of slew. scan_mode is freed for this repair only.
# The global route session of the first build on this grid left 12 slew misses after its
# timing repair, and the routed database had 330 pins over the 320 ps limit (scan enables and
# gate inputs, up to 529 ps), so slew and capacitance are repaired with a margin, and again
# after the timing repair (runs/eco_third.rst). At 20% the ECO sessions of the fourth whole run
# still found 116 slew pins over the margin after detailed routing.
set slew_margin 30                               ;# percent of the limit
set cap_margin 20

proc repair_slew {} {
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    set_case_analysis 0 [get_ports scan_mode]
}

# setup_options go to the setup repair: the session after the fast corner's passes
# -skip_buffer_removal, so that the hold buffers stay.
proc repair_slow_corner {setup_margin hold_margin {setup_options {}}} {
    repair_slew
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_options
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
    repair_slew
}

# The repair estimates the nets that it adds or changes from placement, and the incremental
# global route then lays some of them longer. In the third release 1.2 build the first SS
# session's repair inserted 1,227 slew buffers and met setup by 35.6 ps on its estimate, and
# after the reroute 34 pins were over the slew limit (up to 500 ps) and setup was -49 ps, at
# a buffer 128 um from its loads. A slow-corner session therefore repairs a second time, on
# the global routes of the first round's nets.
proc repair_slow_session {stage setup_margin hold_margin {setup_options {}}} {
    repair_slow_corner $setup_margin $hold_margin $setup_options
    finish_global_session ${stage}_first
    repair_slow_corner $setup_margin $hold_margin $setup_options
    finish_global_session $stage
}

# FAST CORNER
# axi_aresetn reaches the AXI readies and valids through gates only. The clock tree stage
# times hold with both corners loaded and buffers these paths for a miss that the fast corner
# alone does not show (60 ps of slack at axi_arready), and shift mode's delay bound then
# failed by 19 ps. Those hold buffers are removed, and the hold repair puts back what the
# fast corner needs.
proc axi_reset_hold_buffers {} {
    set reset_outputs [get_ports {axi_*ready axi_*valid} -filter "direction == output"]
    set reset_cone {}
    foreach cell [get_fanin -to $reset_outputs -only_cells -flat] {
        dict set reset_cone [get_full_name $cell] 1
    }
    set buffers {}
    foreach cell [get_fanout -from [get_ports axi_aresetn] -only_cells -flat] {
        set name [get_full_name $cell]
        if {![dict exists $reset_cone $name]} continue
        if {[string match hold* $name] && [string match BUF* [get_property $cell ref_name]]} {
            lappend buffers $name
        }
    }
    return $buffers
}

proc repair_fast_corner {hold_margin} {
    set buffers [axi_reset_hold_buffers]
    utl::report "repair: [llength $buffers] hold buffers on the AXI reset paths: $buffers"
    # remove_buffers with no argument would remove every buffer.
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
    }
    repair_fast_hold $hold_margin
}

proc repair_fast_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}
