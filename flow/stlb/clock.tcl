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

# BRANCH LATENCY
# The branches differ in depth, and the array branch, seven levels deep, came about 45 ps after
# the mean with its port registers up to 85 ps after it. Each branch that is early against the
# latest branch of 500 registers or more gets buffers ahead of its root, at about 20 ps each,
# until its mean is within one buffer of that branch. A root is a clock gate, or the buffer on
# the clk port net that heads the tree of the ungated registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc branch_root {iterm} {
    set net [$iterm getNet]
    set below ""
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [expr {$below eq "" ? "" : [$below findITerm A]}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        set below $inst
        set net [[$inst findITerm A] getNet]
    }
}

set branch_buffer BUFx4_ASAP7_75t_L
set branch_step 20                              ;# ps, about one buffer at SS
set branch_size 500
set branch_buffers 0
foreach pass {1 2 3 4 5 6} {
    sta::worst_slack_cmd max
    lassign [::clock_arrival::measure clk] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        set root [branch_root $iterm]
        if {$root ne ""} {
            dict lappend arrivals $root [expr {[dict get $corners ss] * 1e12}]
        }
    }
    set branch_means {}
    set target 0.0
    dict for {root times} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set branch_means $root $mean
        if {[llength $times] >= $branch_size && $mean > $target} {
            set target $mean
        }
    }
    set early {}
    dict for {root mean} $branch_means {
        utl::report [format "clock: pass %d, branch of %s, %d registers, mean %.1f ps at SS" $pass \
            [[$root getInst] getName] [llength [dict get $arrivals $root]] $mean]
        if {$mean < $target - $branch_step} {
            dict set early $root [expr {int(($target - $mean) / $branch_step)}]
        }
    }
    utl::report [format "clock: pass %d, %d branches early against %.1f ps" $pass [dict size $early] $target]
    if {![dict size $early]} break

    dict for {clock_iterm count} $early {
        for {set step 0} {$step < $count} {incr step} {
            set name branch_clock_[incr branch_buffers]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] $name]
            $buffer setLocation {*}[[$clock_iterm getInst] getLocation]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect [$clock_iterm getNet]
            set out [odb::dbNet_create $block $name]
            $out setSigType CLOCK
            [$buffer findITerm Y] connect $out
            $clock_iterm disconnect
            $clock_iterm connect $out
        }
    }
    estimate_parasitics -placement
}
utl::report "clock: $branch_buffers buffers ahead of branch roots"
detailed_placement

# PORT REGISTER ARRIVAL
# Port budgets count from the mean clock arrival over all registers. Each group of port
# registers on one leaf that is still early after the branch balancing gets a clock buffer
# ahead of its clock pins, one level a pass.
estimate_parasitics -placement

# scan_en is held at 0 while the port registers are found. Its paths reach every scan flop
# but are timed only in shift, against a 10 ns cycle.
set_case_analysis 0 [get_ports $scan_enable_port]
set data_inputs {}
foreach port [get_ports * -filter "direction == input"] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
    }
}
set port_registers [get_fanin -to [all_outputs] -startpoints_only -only_cells]
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [[$path_end pin] instance]
}
unset_case_analysis [get_ports $scan_enable_port]

set port_clock_pins {}
foreach inst $port_registers {
    if {[string match ICG* [[$inst cell] name]]} continue
    set pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $pin] && [lsearch -exact $port_clock_pins $pin] < 0} {
        lappend port_clock_pins $pin
    }
}
utl::report "clock: [llength $port_clock_pins] port registers"

set early_limit 30                              ;# ps, against the specification's 62.5 ps
set port_buffer BUFx4_ASAP7_75t_L
set port_buffers 0
foreach pass {1 2 3 4 5 6} {
    sta::worst_slack_cmd max
    set means {}
    set early {}
    foreach pin $port_clock_pins {
        set clock [lindex [get_property $pin clocks] 0]
        if {$clock eq ""} continue
        set name [get_name $clock]
        if {![dict exists $means $name]} {
            dict set means $name [mean_clock_arrival $name ss]
        }

        # Midway between the early and late arrival at SS, as the mean is taken
        set vertex [lindex [$pin vertices] 0]
        set edge [expr {[string match {*DFFL*} [[[$pin instance] cell] name]] ? "fall" : "rise"}]
        set arrivals [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $arrivals $name ss]} continue
        set offset [expr {[dict get $arrivals $name ss] * 1e12 - [dict get $means $name]}]

        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
        if {$offset < -$early_limit} {
            dict lappend early [$iterm getNet] $iterm
        }
    }
    utl::report "clock: pass $pass, [dict size $early] leaves with early port registers"
    if {![dict size $early]} break

    # insert_buffer crashes while naming the buffer here, so the buffer is made in the database.
    dict for {net iterms} $early {
        set name port_clock_[incr port_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
        $buffer setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set out [odb::dbNet_create $block $name]
        $out setSigType CLOCK
        [$buffer findITerm Y] connect $out
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $out
        }
    }

    estimate_parasitics -placement
}

# CLOCK LEAF SLEW
# A leaf is split in two across its longer side when the slew at its clock pins passes the
# limit or its pins spread wider than a cluster should. Placement wires understate the routed
# ones, so the SS limit is kept well below the specification's 60 ps at TT. The release 1.2
# layout reached 75.9 ps at TT on a BUFx12 leaf of 7 pins over 33 by 50 um.
set slew_limit 45                               ;# ps at SS, about 39 ps at TT
set spread_limit 60                             ;# um, half perimeter of the pins' box
set splits 0
foreach pass {1 2} {
    sta::worst_slack_cmd max
    set leaves {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
        set net [$iterm getNet]
        if {![dict exists $leaves $net] || $slew > [dict get $leaves $net]} {
            dict set leaves $net $slew
        }
    }

    set split_leaves 0
    dict for {leaf slew} $leaves {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} continue
        set leaf_buffer [$driver getInst]
        if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
        set sinks {}
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $x $y $iterm]
            }
        }
        if {[llength $sinks] < 2} continue
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lmap sink $sinks {lindex $sink 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set spread [expr {($width + $height) / double($units)}]
        if {$slew <= $slew_limit && $spread <= $spread_limit} continue

        set axis [expr {$width >= $height ? 0 : 1}]
        set sinks [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sinks] / 2}]
        set halves [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
        set centres {}
        foreach group $halves {
            set x 0
            set y 0
            foreach sink $group {
                incr x [lindex $sink 0]
                incr y [lindex $sink 1]
            }
            lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        }

        $leaf_buffer setLocation {*}[lindex $centres 0]
        set name clock_split_[incr splits]
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
        $buffer setLocation {*}[lindex $centres 1]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        set out [odb::dbNet_create $block $name]
        $out setSigType CLOCK
        [$buffer findITerm Y] connect $out
        foreach sink [lindex $halves 1] {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $out
        }
        incr split_leaves
    }
    utl::report "clock: slew pass $pass, $split_leaves leaves split"
    if {!$split_leaves} break
    estimate_parasitics -placement
}
detailed_placement

# PORT BUDGETS
# The constraints are read again now that the port registers have moved, so the port delays
# count from the registers' new mean clock arrival.
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_cts_tree

# REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF in the same pass.
set hold_margin 10                               ;# ps, the kit's time unit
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
