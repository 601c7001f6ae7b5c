set backend_corners {ss ff}
set clock_wire_layer M5                          ;# 19 ohm/um against the kit's clock estimate of 51
set macro_clock_buffer BUFx8_ASAP7_75t_L

proc corner_libs {corner} {
    set libs {}
    foreach vt $::vt_tags {
        set vt_name ${vt}VT
        foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_$date
        }
    }
    return $libs
}

# The SRAM has only a typical view, so both corners read it and the SDC derates its arcs.
# The kit's fast RVT library has arcs that its slow one lacks, and OpenSTA warns once for
# each, so that warning is silenced.
proc read_corners {} {
    source $::platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    define_corners {*}$::backend_corners
    foreach corner $::backend_corners {
        foreach lib [corner_libs [string toupper $corner]] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::macro_lib
    }
}

# The flow times func with scan_en and the BIST state free, so one set of constraints holds
# the paths of func, shift and mbist. Shift paths then get hold repair at the functional
# period. scan_mode stays at 0: it only selects the core reset's source, and with it free
# the flow would time rst_n into every flop, a capture-mode path that the sign-off
# constraints settle.
proc read_flow_constraints {} {
    # With both corners loaded, the SDC measures clock arrivals at the slow one.
    set ::sdc_corner [lindex $::backend_corners 0]
    read_sdc $::sdc_dir/func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_pins -of_objects [get_cells -hierarchical *u_mbist.active_q*] -filter "direction == output"]

    # scan_en switches only in shift, where 6 ns of the 10 ns cycle are inside the block, so its
    # paths get that bound instead of the core cycle. A multicycle would count clk_axi's cycles at
    # the AXI registers and move their hold check by seven of them. Hold stays at the same edge.
    set_max_delay 6000 -from [get_ports scan_en]

    # Shift mode defines no clk_axi, so its AXI outputs hold against clk's mean arrival, not
    # clk_axi's. The fifth whole build missed that hold by 7.7 ps at FF on 30 axi_rdata outputs,
    # which func alone does not time. A second hold requirement against clk adds shift's check.
    set_output_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports axi_* -filter "direction == output"]
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# from the timing it reads in (at_mean_arrival). Stages that time wires read the constraints
# only once the wires' parasitics are in (constrain 0, then constrain_backend), so that they
# pick the register that sign-off picks from the extracted layout.
proc load_backend {database {tree_built 1} {constrain 1}} {
    set_thread_count $::thread_count
    read_corners
    read_db $database
    set ::clock_tree_built $tree_built
    if {$constrain} {
        constrain_backend
    }
    set_wire_parasitics
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc constrain_backend {} {
    read_flow_constraints
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Standard-cell area without macros, taps and fill, as sign-off counts it, and the design
# area with macros and taps, as placement reports it.
proc stage_areas {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0.0
    set design 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        set design [expr {$design + $area}]
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $design]
}

# STAGE FIGURES
# One line per stage in reports/figures.csv, in the column order of runs/runs.csv up to the
# area, then the cell area and the instance count.
proc report_stage {stage {overflow -} {drc -}} {
    set reports $::build_dir/reports
    file mkdir $reports
    set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    lassign [stage_areas] cell_area design_area
    set instances [llength [[ord::get_db_block] getInsts]]
    utl::report [format "%s: wns %.3f ns, tns %.3f ns, hold %.3f ns, overflow %s, drc %s, cell area %.1f um2, design area %.1f um2, instances %d" \
        $stage $wns $tns $hold $overflow $drc $cell_area $design_area $instances]

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $reports/$stage.setup.paths
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $reports/$stage.hold.paths
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical

    set channel [open $reports/figures.csv a]
    puts $channel [format "%s,%.3f,%.3f,%.3f,%s,%s,%.0f,%.1f,%d" $stage $wns $tns $hold $overflow $drc $design_area $cell_area $instances]
    close $channel
}

# The router's report lists one violation per marker, each headed by "violation type".
proc count_route_violations {file} {
    if {![file exists $file]} {
        error "no router report $file"
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# flops. Their clock pins are taken off before the tree and hung on its register leaves after.
proc detach_macro_clocks {master pin} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock: $pin of [$inst getName] is unconnected"
        }
        lappend detached [list $iterm $net]
        $iterm disconnect
    }
    return $detached
}

# Each pin goes to the leaf below its old net with a sink nearest to it, so the added wire
# stays short.
proc attach_macro_clocks {detached} {
    foreach item $detached {
        lassign $item iterm root
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach leaf [clock_leaves $root] {
            foreach sink [$leaf getITerms] {
                if {![$sink isInputSignal]} continue
                lassign [$sink getAvgXY] found sink_x sink_y
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "clock: no register leaf below [$root getName]"
        }

        # A buffer of its own at the pin keeps the leaf's load and the pin's slew low.
        set block [ord::get_db_block]
        set macro [$iterm getInst]
        set name macro_clock_[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] macro_clock_*]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_clock_buffer] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $best
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        utl::report [format "clock: %s behind %s on %s, %.1f um from its nearest sink" [$macro getName] $name [$best getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

# Nets at or below a clock net, through buffers and inverters, that reach a register clock pin.
proc clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                set register 1
            }
        }
        if {$register} {
            lappend leaves $net
        }
    }
    return $leaves
}
