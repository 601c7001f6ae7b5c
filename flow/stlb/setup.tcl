# DESIGN
set design stlb
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/stlb"}]
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set sdc_dir flow/stlb/sdc

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_tags {L R SL}                            ;# LVT first, so flops, ties and buffers are LVT
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags { lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_master fakeram_256x128
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib
set site asap7sc7p5t

# Slow corner (SS, 0.63 V, 100 C), the one the block is closed at.
set slow_libs {}
foreach vt $vt_tags {
    set vt_name ${vt}VT
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 and DFFLQx4 have no scan twin, and the x1p/xp cells crowd the pins.
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}
set synth_dont_use [concat $place_dont_use SDF*]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set small_buffer {BUFx2_ASAP7_75t_L A Y}
set drive_buffer BUFx4f_ASAP7_75t_L             ;# ports and scan enables

# SYNTHESIS
set clock_period_ps 1250
set abc_load_ff 3.9                             ;# four BUFx2 inputs
set slvt_share_max 0.35
# Each way's BIST tag registers have the same inputs in every way. Merged, the compare paths of
# all eight ways started at way 7 and crossed the macro row (runs/signoff_fourth.rst). The
# BIST mode flop has one copy for each way for the same reason.
set keep_registers {*.u_way.bist_background_q *.u_way.bist_expect_invert_q *.u_way.bist_compare_q u_mbist.active_q}

# SCAN
set scan_enable_port scan_en
set scan_exclude {u_tap.* *_sync.*}             ;# the TAP keeps running in test mode, synchronizers stay off the chains
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_chains 16
set scan_enable_bin 20.0                        ;# um, the side of a scan enable buffer's area

# FLOORPLAN
# The outline is the specification's, fixed at RTL freeze: 3:2, with the frozen design's routed
# area (12,201 um2 of cells, 237 um2 of taps, 11,236 um2 of macros) at 52% of the core. The
# routed cells grew 1.06 times over the scan netlist's in the fourth whole run.
set die_width 263.52                            ;# core 1,210 sites
set die_height 176.04                           ;# core 322 row pairs
set core_margin 1.08                            ;# die edge to core edge, four rows
set utilization 0.52                            ;# cells, taps and macros over the core
set routed_area_factor 1.06                     ;# routed cell area over the scan netlist's
set aspect_ratio 1.5                            ;# width over height
set macro_way_regexp {way\D*(\d)}
set side_strip 8.0                              ;# west and east, from the core edge to the macro row
set channel_min 18.0
set channel_max 20.0
set macro_keepout 2.0
set channel_density 0.40                        ;# below the south band's placement density
set tap_distance 25

# PINS
set pin_sides {
    left   {l1_*}
    right  {ptw_*}
    bottom {axi_* tap_* scan_* clk rst_n clk_axi_en}
}
set centre_pin clk
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
set bump_pitch 50.0                             ;# bump centres at 25 + 50k um from the die origin
set bump_pad 16.0

# PLACEMENT
# At 0.60 the fourth whole run packed the cells into one block below the row's centre and left
# the band's south-east and west corners empty. The band holds about 40% of cells on average.
set place_density 0.50
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set setup_target_ns -0.06
