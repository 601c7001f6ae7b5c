source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
load_stage $build_dir/2_floorplan.odb func
apply_dont_use
set reports $build_dir/reports
file mkdir $reports

# BUFFERS
# ABC's buffers were chosen without wire loads, so the resizer buffers again from placement.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $drive_buffer

# buffer_ports leaves out inputs under case analysis (scan_mode, scan_en), which switch in
# the test modes, so they get their buffer here.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    if {[sta::is_clock_src [sta::find_pin [$bterm getName]]]} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell $drive_buffer -net [get_nets [$net getName]] \
        -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered
}

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
build_scan_enable_tree $scan_enable_bin $drive_buffer
place_ports
global_placement -timing_driven -density $place_density

# The detailed placer takes the channels' partial blockages as full ones, and on a trial
# netlist it ran for over 15 minutes, so they are dropped once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# REPAIR
# repair_design mends only slew and load. Without repair_timing the walker outputs, which
# are gated by the heavily loaded core reset, and the L1 valid path ended 20 to 60 ps short.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
global_connect

# REPORTS
estimate_parasitics -placement
report_timing_summary $reports/3_place.timing
report_worst_paths $reports/3_place.worst 40
report_design_area
set vt_counts [count_by_vt]
utl::report "place: instances by Vt $vt_counts"
utl::report [format "place: worst setup slack %.3f ns, target %.2f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] $setup_target_ns]
save_stage 3_place
