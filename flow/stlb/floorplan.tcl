source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
set_thread_count $thread_count

# NETLIST
read_kit
read_verilog $build_dir/1_synth.v
link_design $design
replace_scan_flops

# OUTLINE
# The die is fixed, as chip integration holds it. Utilization is reported against the routed
# estimate, and later area growth raises it.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    error "floorplan: expected 8 $macro_master instances, found [llength $macros]"
}
set macro_master_db [[lindex $macros 0] getMaster]
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set macro_width [expr {[$macro_master_db getWidth] / $units}]
set macro_height [expr {[$macro_master_db getHeight] / $units}]
set macro_area [expr {8 * $macro_width * $macro_height}]
set netlist_area [cell_area]
set routed_area [expr {$routed_area_factor * $netlist_area}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
file mkdir $build_dir/reports
set size_file [open $build_dir/reports/2_floorplan.size w]
puts $size_file "netlist_area $netlist_area"
close $size_file
utl::report [format "floorplan: netlist %.1f um2, routed estimate %.1f um2, macros %.1f um2" \
    $netlist_area $routed_area $macro_area]
utl::report [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROW
# Four pairs from west to east. Way 2p is mirrored so its pins face east, way 2p+1 faces
# west, and the pair's two way slices share the channel between them. The row ends stay
# 8 um from the core edges, and width beyond the widest channels goes between the pairs.
set channel [expr {($core_width - 2 * $side_strip - 8 * $macro_width) / 4}]
if {$channel < $channel_min} {
    error [format "floorplan: channel %.2f um is below %.1f um" $channel $channel_min]
}
set channel [expr {min($channel, $channel_max)}]
set pair_gap [expr {($core_width - 2 * $side_strip - 8 * $macro_width - 4 * $channel) / 3}]
set pair_gap [expr {floor($pair_gap / 0.054) * 0.054}]
set strip [expr {($core_width - 8 * $macro_width - 4 * $channel - 3 * $pair_gap) / 2}]
set rows_below [expr {floor(($core_height - $macro_height) / 0.27)}]
set macro_y [expr {$core_margin + $rows_below * 0.27}]
utl::report [format "floorplan: channel %.2f um, pair gap %.2f um, side strips %.2f um" $channel $pair_gap $strip]

set placed {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp $macro_way_regexp $name -> way]} {
        error "floorplan: no way number in $name"
    }
    if {[dict exists $placed $way]} {
        error "floorplan: way $way found twice"
    }
    dict set placed $way $name
    set pair [expr {$way / 2}]
    set pair_x [expr {$core_margin + $strip + $pair * (2 * $macro_width + $channel + $pair_gap)}]
    if {$way % 2 == 0} {
        place_macro -macro_name $name -location [list $pair_x $macro_y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list [expr {$pair_x + $macro_width + $channel}] $macro_y] -orientation R0
    }
}

# CHANNELS
# Partial blockages keep the channels' density below the south band's, so the SRAM pins
# and the read and write buses keep their routing room.
for {set pair 0} {$pair < 4} {incr pair} {
    set west [[ord::get_db_block] findInst [dict get $placed [expr {2 * $pair}]]]
    set east [[ord::get_db_block] findInst [dict get $placed [expr {2 * $pair + 1}]]]
    set x1 [expr {[[$west getBBox] xMax] / $units}]
    set x2 [expr {[[$east getBBox] xMin] / $units}]
    set y1 [expr {[[$west getBBox] yMin] / $units}]
    set y2 [expr {$core_margin + $core_height}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density [expr {round(100 * $channel_density)}]
}

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# PINS
place_ports

# POWER GRID
source flow/stlb/pdn.tcl

save_stage 2_floorplan
