source flow/stlb/setup.tcl
source flow/lib/flow.tcl
load_stage $build_dir/2_floorplan.odb func
apply_dont_use
set reports $build_dir/reports
file mkdir $reports

# NETLIST CLEAN-UP
# ABC's buffers were chosen without wire loads, so the resizer buffers again from placement.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
place_ports
global_placement -timing_driven -density $place_density

# The detailed placer takes the channels' partial blockages as full ones and then searches
# without end, so they are dropped once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_timing_summary $reports/3_place.timing
report_design_area
set vt_counts [count_by_vt]
utl::report "place: instances by Vt $vt_counts"
save_stage 3_place
