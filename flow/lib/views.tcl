source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set part $::env(VIEW_PART)                      ;# sdc, or model
set name [string tolower $corner]
file mkdir $views_dir

# ONE CORNER
# Each corner has a session of its own. With several loaded, every view would get the slow
# corner's clock-to-output, and the mean clock arrival in the constraints would need a corner.
source flow/lib/final_session.tcl
load_final_corner $corner

# MODE CONSTRAINTS
# A mode's constraints are written as the sign-off reads them, in a session of their own.
if {$part eq "sdc"} {
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/stlb_$mode.sdc
    report_checks -path_delay min_max -digits 3
    exit
}

# TIMING MODELS
# write_timing_model counts an input's driving cell into every arc from it, and the model's own
# arcs are measured at set transitions, so the constraints are read without their drivers. The
# model leaves clock uncertainty to the chip and keeps the block's derates.
#
# The constraints count each port's delay from a reference register's clock pin once the tree
# is built, and the block's required times at the inputs then take credit for the clock path
# that the reference register shares with the capturing one. A chip's launch shares no clock
# path inside the block, so the constraints are read as before the tree, where each port's
# delay counts from its clock's ideal edge, and the clocks are propagated after.
source flow/lib/timing_model.tcl
# Every arc carries 2 ps against the tables' interpolation between measured points, which the
# comparison found up to 1.06 ps at the specification's transitions (runs/views_1_0_1.rst).
set model_guard_ps 2.0
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc $sdc_dir/$mode.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set skeleton_file $views_dir/stlb_${mode}_$name.skeleton.lib
write_timing_model -library_name stlb_${mode}_$name -cell_name $design $skeleton_file
set channel [open $skeleton_file]
set skeleton [read $channel]
close $channel
file delete $skeleton_file
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
measure_model
foreach side {max min} {
    set library stlb_${mode}_${name}_$side
    set axi_cycles [expr {[llength [get_clocks -quiet clk_axi]] ? "two clk cycles" : "one clk cycle"}]
    set comment "$mode mode at $corner, [expr {$side eq "max" ? "late" : "early"}] arcs; clock uncertainty is the chip's; AXI arcs count $axi_cycles"
    set channel [open $views_dir/$library.lib w]
    puts -nonewline $channel [model_liberty $skeleton $side $library $comment]
    close $channel
}
report_checks -path_delay min_max -digits 3

if {$corner ne "SS" || $mode ne "func"} {
    exit
}

# ABSTRACT
# pdngen makes pins of the M9 straps only. The M8 straps become pins as well, so that the chip's
# grid can land on either layer.
set block [ord::get_db_block]
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
}
set lef_file $views_dir/stlb.lef
write_abstract_lef -bloat_occupied_layers $lef_file.raw

# The writer covers every occupied layer to the top row, implants and M8 and M9 too. The
# obstruction is replaced by the whole outline on M1 to M7, and M8 and M9 hold only the pins.
set channel [open $lef_file.raw]
set lef [read $channel]
close $channel
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "0 0 %.3f %.3f" [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstruction "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef]} {
    error "views: no obstruction in $lef_file.raw"
}
set channel [open $lef_file w]
puts -nonewline $channel $lef
close $channel
file delete $lef_file.raw
