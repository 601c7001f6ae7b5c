source flow/stlb/setup.tcl
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set out_file $::env(COMPARE_OUT)

# Port figures of one mode at one corner, for the block as the sign-off times it and for a chip
# that holds the block's timing models. Each figure counts in ps from the ideal launching edge:
# the latest (setup) and earliest (hold) allowed arrival at each input, the latest and earliest
# clock-to-output at each output, and the longest and shortest delay from an input to an output
# through logic alone.
#
# Both sides see the same port conditions: the specification's 4 fF at every output, and at
# every input the transition that the specification's BUFx2 gives at the block's port in its
# sign-off timing (side "ports", one session for each corner). The driver's own delay is left
# out on both sides: it belongs to the chip's clock and data paths, and a chip computes it on
# its own net, where the sign-off puts it on the block's routed net and a wrapper on the model's
# lumped pin capacitance, which differ by several ps at clk (runs/views_1_0_1.rst).

proc port_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "compare_views: no pin for port $name"
    }
    return $pin
}

proc launch_of {tag} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
        return ""
    }
    return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc finite {value} {
    return [expr {abs($value) < 1e-3}]
}

proc ps {seconds} {
    return [format %.4f [expr {$seconds * 1e12}]]
}

proc has_load {pin} {
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
    }
    $pins finish
    return [expr {$loads > 0}]
}

# Ports to compare: inputs with a load and outputs, neither a clock nor held constant.
proc data_ports {direction} {
    set names {}
    foreach port [get_ports * -filter "direction == $direction"] {
        set name [get_full_name $port]
        if {$name in {clk tap_tck VDD VSS}} continue
        set pin [port_pin $name]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        # At the wrapper the chip constraints hold the model's pins, not the wrapper's ports.
        if {$::side eq "model" && [sta::pin_sim_logic_value [port_pin u_block/$name]] in {0 1}} continue
        if {$direction eq "input" && ![has_load $pin]} continue
        lappend names $name
    }
    return $names
}

# Times at a port for one transition and side, in ps from the launching edge, as
# {{clock edge} value}: required times at an input (the latest allowed arrival on the max side,
# the earliest on the min side), arrivals at an output. At an output only paths launched at
# registers count: they keep their clock pin for pessimism removal, where a path from an input
# does not. clk_axi's edges are clk's.
proc port_times {name transition side kind} {
    set found {}
    set keep_latest [expr {($side eq "max") == ($kind eq "arrival")}]
    set vertex [lindex [[port_pin $name] vertices] 0]
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        set launch [launch_of $tag]
        if {$launch eq "" || ![finite [$path $kind]]} continue
        if {$kind eq "arrival" && [string match "* crpr_pin null *" $tag]} continue
        lassign $launch clock edge
        set value [expr {[$path $kind] - [[sta::find_clock $clock] time $edge]}]
        if {$kind eq "arrival" && $clock eq "clk_axi"} {
            set clock clk
        }
        set key [list $clock $edge]
        if {[dict exists $found $key]} {
            set value [expr {$keep_latest ? max($value, [dict get $found $key]) : min($value, [dict get $found $key])}]
        }
        dict set found $key $value
    }
    $paths finish
    return $found
}

# Rows: kind, port, reference (launching clock, or the input of a pair), edge (the launching
# edge, or the transition at the input of a pair), transition, side, value.
proc port_rows {inputs outputs} {
    sta::worst_slack_cmd max
    sta::find_requireds
    set rows {}
    foreach {kind names row_kind} [list required $inputs check arrival $outputs output] {
        foreach name $names {
            foreach side {max min} {
                foreach transition {rise fall} {
                    dict for {key value} [port_times $name $transition $side $kind] {
                        lappend rows [list $row_kind $name {*}$key $transition $side [ps $value]]
                    }
                }
            }
        }
    }
    return $rows
}

# Port-to-port delays, for the pairs of ports joined through logic alone. Every output that a
# path from an input reaches must be in a pair.
source flow/lib/port_pairs.tcl
proc pair_rows {inputs outputs} {
    set rows {}
    set pairs [port_pairs $inputs $outputs]
    sta::worst_slack_cmd max
    set reached [lsort -unique [lmap pair $pairs {lindex $pair 1}]]
    foreach output $outputs {
        set vertex [lindex [[port_pin $output] vertices] 0]
        set paths [$vertex path_iterator rise max]
        set from_input 0
        while {[$paths has_next]} {
            set path [$paths next]
            if {[launch_of [$path tag]] ne "" && [string match "* crpr_pin null *" [$path tag]] && [finite [$path arrival]]} {
                set from_input 1
            }
        }
        $paths finish
        if {$from_input && $output ni $reached} {
            error "compare_views: a path from an input reaches $output, and no pair of ports ends there"
        }
    }
    # Each pair's input is launched by a virtual clock of its own, one transition at a time, so
    # that clock's arrival at the output is the delay.
    set pair_inputs [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
    set pair_clocks {}
    foreach input $pair_inputs {
        dict set pair_clocks $input from_[dict size $pair_clocks]
        create_clock -name [dict get $pair_clocks $input] -period 1e6
    }
    foreach from {rise fall} {
        foreach input $pair_inputs {
            unset_input_delay [get_ports $input]
            set_input_delay 0 -clock [dict get $pair_clocks $input] -$from [get_ports $input]
        }
        sta::worst_slack_cmd max
        foreach pair $pairs {
            lassign $pair input output
            set vertex [lindex [[port_pin $output] vertices] 0]
            foreach side {max min} {
                foreach to {rise fall} {
                    set found ""
                    set paths [$vertex path_iterator $to $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {[lindex [launch_of [$path tag]] 0] ne [dict get $pair_clocks $input] || ![finite [$path arrival]]} continue
                        set value [$path arrival]
                        if {$found eq "" || ($side eq "max" ? $value > $found : $value < $found)} {
                            set found $value
                        }
                    }
                    $paths finish
                    if {$found ne ""} {
                        lappend rows [list pair $output $input $from $to $side [ps $found]]
                    }
                }
            }
        }
    }
    dict for {input clock} $pair_clocks {
        delete_clock [get_clocks $clock]
    }
    return $rows
}

proc read_port_transitions {file} {
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] name rise_max fall_max rise_min fall_min
        set port [get_ports $name]
        set_input_transition -rise -max $rise_max $port
        set_input_transition -fall -max $fall_max $port
        set_input_transition -rise -min $rise_min $port
        set_input_transition -fall -min $fall_min $port
    }
    close $channel
}

proc write_rows {file rows} {
    set channel [open $file w]
    puts $channel "kind,port,reference,edge,transition,side,value_ps"
    foreach row $rows {
        puts $channel [join $row ,]
    }
    close $channel
}

# Each input's launching clock and edge, as {input clock edge ...}, from the paths at the port.
proc input_launches {inputs} {
    sta::worst_slack_cmd max
    set found {}
    foreach name $inputs {
        set launches {}
        set vertex [lindex [[port_pin $name] vertices] 0]
        foreach side {max min} {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set launch [launch_of [[$paths next] tag]]
                    if {$launch ne "" && $launch ni $launches} {
                        lappend launches $launch
                    }
                }
                $paths finish
            }
        }
        if {[llength $launches] != 1} {
            error "compare_views: $name is launched by [llength $launches] clock edges ($launches), not one"
        }
        lappend found $name {*}[lindex $launches 0]
    }
    return $found
}

proc launch_at_edges {launches} {
    foreach {name clock edge} $launches {
        unset_input_delay [get_ports $name]
        set_input_delay 0 -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] [get_ports $name]
    }
}

proc measure {} {
    set inputs [data_ports input]
    set outputs [data_ports output]
    set launches [input_launches $inputs]
    set rows [pair_rows $inputs $outputs]
    # The pairs' inputs are launched at their clock's edge again.
    launch_at_edges $launches
    # The paths from inputs to outputs are compared as pairs, and the port figures leave them out.
    set_false_path -from [all_inputs] -to [all_outputs]
    lappend rows {*}[port_rows $inputs $outputs]
    write_rows $::out_file $rows
}

# BLOCK
# The flat routed netlist with its parasitics and the mode's constraints as the sign-off reads
# them: loads, derates and clock uncertainty, with the port transitions in place of the drivers.
if {$side in {ports block}} {
    source flow/lib/flow.tcl
    source flow/lib/backend.tcl
    source flow/lib/final_session.tcl
    load_final_corner $corner
    set ::clock_tree_built 1
    if {$side eq "ports"} {
        # The drivers are the same in every mode.
        read_sdc $sdc_dir/func.sdc
        set_propagated_clock [all_clocks]
        sta::worst_slack_cmd max
        set channel [open $out_file w]
        puts $channel "port,rise_max_ps,fall_max_ps,rise_min_ps,fall_min_ps"
        foreach port [all_inputs] {
            set name [get_full_name $port]
            if {$name in {VDD VSS}} continue
            set vertex [lindex [[port_pin $name] vertices] 0]
            puts $channel [join [list $name {*}[lmap {transition limit} {rise max fall max rise min fall min} {
                ps [$vertex slew $transition $limit]
            }]] ,]
        }
        close $channel
        exit
    }
    # The constraints count each port's delay from a reference register's clock pin once the
    # tree is built, and the required times at the inputs then take credit for the clock path
    # that the reference register shares with the capturing one. That credit pays back the
    # reference register's own latency in the block's arrival, and a chip's launch has neither,
    # so the constraints are read as before the tree, where each port's delay counts from its
    # clock's ideal edge, and the clocks are propagated after.
    rename set_driving_cell ""
    proc set_driving_cell {args} {}
    set ::clock_tree_built 0
    read_sdc $sdc_dir/$mode.sdc
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_port_transitions $::env(COMPARE_PORTS)
    measure
    exit
}

# CHIP WITH THE MODELS
# The late model read for late analysis and the early one for early analysis, in a wrapper whose
# ports drive the model's pins directly. The chip's side: its clocks at the block's clock pins,
# the port transitions and loads, its own derates and a clock uncertainty equal to the block's, the chip constraints shipped with the views, and every data input launched at zero
# by the clock that launches it at the block. clk_axi is the AXI master's clock: half clk's
# rate, rising on the clk edges on which the block's clk_axi rises.
set max_lib $::env(COMPARE_MAX_LIB)
set min_lib $::env(COMPARE_MIN_LIB)
set chip_sdc $::env(COMPARE_CHIP_SDC)
read_liberty -max $max_lib
read_liberty -min $min_lib
set cell [sta::find_liberty_cell $design]
if {$cell eq "NULL" || $cell eq ""} {
    error "compare_views: no cell $design in $max_lib"
}
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [$port name]
    set direction [get_property [lindex [get_lib_pins $design/$name] 0] direction]
    set range ""
    if {[$port is_bus]} {
        set members [$port member_iterator]
        set indices {}
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> index
            lappend indices $index
        }
        $members finish
        set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
$ports finish
set wrapper [file rootname $out_file].v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper

# The mode's periods and AXI clock, from the block's constraints.
set channel [open $sdc_dir/$mode.sdc]
set text [read $channel]
close $channel
set channel [open $sdc_dir/clocks.sdc]
append text [read $channel]
close $channel
if {![regexp {set core_period (\d+)} $text -> period] || ![regexp {set axi_clock_divided (\d)} $text -> divided]
    || ![regexp {create_clock -name tck -period (\d+)} $text -> tck_period]} {
    error "compare_views: no clock periods in the $mode constraints"
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tap_tck]
set axi_clock clk
if {$divided} {
    create_clock -name clk_axi -period [expr {2 * $period}] -waveform [list 0 $period]
    set axi_clock clk_axi
}
set_propagated_clock [get_clocks {clk tck}]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
read_port_transitions $::env(COMPARE_PORTS)
set_load 4.0 [all_outputs]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk tap_tck}} continue
    switch -glob -- $name {
        tap_* { set clock tck }
        axi_* { set clock $axi_clock }
        default { set clock clk }
    }
    set_input_delay 0 -clock $clock $port
}
# The chip's capture of each output, as the block's constraints give it, so that the paths from
# inputs to outputs are timed.
foreach port [all_outputs] {
    set name [get_full_name $port]
    switch -glob -- $name {
        tap_tdo { set_output_delay 0 -clock tck -clock_fall $port }
        axi_* { set_output_delay 0 -clock $axi_clock $port }
        default { set_output_delay 0 -clock clk $port }
    }
}
set stlb_instance u_block
set stlb_mode $mode
source $chip_sdc
measure
