source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/parasitics.tcl
load_backend $build_dir/6_route.odb
rename_nets_apart
apply_dont_use
set reports $build_dir/reports
file mkdir $reports

# ROUTED TIMING
read_routed_parasitics $build_dir/6_eco_start.spef
report_stage 6_eco_start 0
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]

# REPAIR ROUND
# Runs only while extracted timing misses, so a clean routed database passes through as it is.
if {$wns >= 0 && $hold >= 0} {
    utl::report "eco: no violations, no edits"
    save_stage 6_eco
    report_stage 6_eco 0
    return
}
set hold_margin 10                               ;# ps, the kit's time unit
set pins_before [net_pins]
set masters_before [instance_masters]
global_route -start_incremental

# The flow times scan_mode at 0, so nets that it alone drives are constant there and
# repair_design passes them over, while sign-off checks their slew in every mode. One inverter
# of the reset bypass drove 73 loads at 1.9 ns of slew. scan_mode is freed for this repair only.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
legalize_edits $masters_before
clear_changed_wires $pins_before
global_route -end_incremental
check_placement -verbose

# DETAILED ROUTE
set drc_report $reports/6_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
set violations [count_route_violations $drc_report]
save_stage 6_eco
read_routed_parasitics $build_dir/6_eco.spef
report_stage 6_eco 0 $violations
