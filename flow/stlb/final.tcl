source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/stitch.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
# FINAL_FROM names the database: 6_eco_clean, or 6_route where the ECO route did not finish.
set final_from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "6_eco_clean"}]
load_backend $build_dir/$final_from.odb 1 0
rename_nets_apart

# FILL
# Plain fillers only, since decaps placed after routing can break spacing to the wires. Each
# flavour has its own, because a filler must match the implant of its neighbours.
set fillers {}
foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# SCAN CHAINS
# Repair may have put buffers or inverters on the chains but must not have changed their
# order. The chain file and the test note are written again for the polarities.
set stitched [chain_order $build_dir/scan_chains.txt]
set traces [check_scan_chains $scan_chains $scan_enable_port $scan_exclude]
write_scan_chains $build_dir/scan_chains.txt $traces flow/stlb/final.tcl
write_test_note $build_dir/test_note.rst $traces flow/stlb/final.tcl
if {[chain_order $build_dir/scan_chains.txt] ne $stitched} {
    error "final: the chain order differs from the stitched one"
}

# DATABASE, DEF AND NETLIST
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v

# PARASITICS
read_routed_parasitics $build_dir/6_final.spef
constrain_backend
report_clock_skew -setup
report_clock_skew -hold
report_stage 6_final
