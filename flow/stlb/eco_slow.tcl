source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/parasitics.tcl
load_eco_corner $build_dir/6_route.odb ss
report_stage 6_eco_slow_start

# SLOW CORNER REPAIR
# The flow times scan_mode at 0, so nets that it alone drives are constant there and
# repair_design passes them over, while sign-off checks their slew in every mode. One inverter
# of the reset bypass drove 73 loads at 1.9 ns of slew. scan_mode is freed for this repair only.
set hold_margin 10                               ;# ps, the kit's time unit
start_edits
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
finish_edits
save_stage 6_eco_slow
report_stage 6_eco_slow
