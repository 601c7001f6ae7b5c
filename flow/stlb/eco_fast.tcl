source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/parasitics.tcl
load_eco_corner $build_dir/6_eco_slow.odb ff
report_stage 6_eco_fast_start
start_edits

# AXI RESET PATHS
# axi_aresetn reaches the AXI readies and valids through gates only. The earlier stages timed
# hold with both corners loaded and buffered these paths for a miss that this corner alone does
# not show (60 ps of slack at axi_arready), while shift mode's delay bound then failed by
# 19 ps. Those hold buffers are removed here, and the hold repair below puts back what the fast
# corner needs.
set reset_outputs [get_ports {axi_*ready axi_*valid} -filter "direction == output"]
set reset_cone {}
foreach cell [get_fanin -to $reset_outputs -only_cells -flat] {
    dict set reset_cone [get_full_name $cell] 1
}
set reset_buffers {}
foreach cell [get_fanout -from [get_ports axi_aresetn] -only_cells -flat] {
    set name [get_full_name $cell]
    if {![dict exists $reset_cone $name]} continue
    if {[string match hold* $name] && [string match BUF* [get_property $cell ref_name]]} {
        lappend reset_buffers $name
    }
}
utl::report "eco: [llength $reset_buffers] hold buffers on the AXI reset paths: $reset_buffers"
if {[llength $reset_buffers] > 0} {
    remove_buffers {*}$reset_buffers
}

# FAST CORNER REPAIR
set hold_margin 10                               ;# ps, the kit's time unit
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
finish_edits
save_stage 6_eco_fast
report_stage 6_eco_fast
