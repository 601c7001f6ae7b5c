source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
load_backend $build_dir/4_scan.odb 0
apply_dont_use
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ROOT CLOCK GATES
# The gates on the clk port net form a row just inside the core above the pin, so each gated
# branch starts at the root and the tree below it is balanced from there.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set root_gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend root_gates $inst
    }
}
set gate_pitch [expr {round(2.0 * $units)}]
set gate_x [expr {$pin_x - [llength $root_gates] * $gate_pitch / 2}]
set gate_y [expr {[$core yMin] + round(0.54 * $units)}]
foreach gate $root_gates {
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    incr gate_x $gate_pitch
}
utl::report "clock: [llength $root_gates] root gates placed at the clk pin"
detailed_placement

# CLOCK TREE
set detached [detach_macro_clocks $macro_master clk]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
report_cts

# The builder's latency balancing puts a chain of delay buffers ahead of the root gates. It
# brought the AXI gate to 634 ps against 104 ps without, and the branches below the gates
# then arrived up to 450 ps after the ungated registers, so the chains are removed.
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend delay_buffers [$inst getName]
    }
}
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}
utl::report "clock: [llength $delay_buffers] delay buffers removed"
attach_macro_clocks $detached
detailed_placement

# PORT BUDGETS
# The constraints are read again now that the tree exists, so the port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_cts_tree

# REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF in the same pass.
set hold_margin 20                               ;# ps, the kit's time unit
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage 5_cts
save_stage 5_cts
