# Timing models of the block for one corner and one mode, from its own timing of the final
# database. Each session writes two libraries: a late one (read_liberty -max) and an early one
# (read_liberty -min). Both hold the same setup and hold arcs, from the latest and the earliest
# paths behind each input; their clock-to-output and port-to-port arcs are the latest paths in
# the late library and the earliest in the early one.
#
# What the model carries and what the chip applies is given in the section "Timing models" of
# the integration notes: the model carries the block's derates (its on-chip variation and the
# SRAM's 10%) on every path behind a port, the chip applies its own clock uncertainty to the
# model's checks and no derate to the model's arcs.
#
# Every arc counts from the ideal edge of the clock at the block's clock pin, and a setup value
# from the edge that the chip's setup check takes (one period of the launching clock after
# launch; two clk cycles for clk_axi, with the chip's multicycle), so a check at the chip gives
# the block's own required time.

# Grids: transitions at the data inputs and at the clock pins, and loads at the outputs, in ps
# and fF. Each covers the specification's drivers and loads with room on either side (the
# specification's BUFx2 gives about 95 ps at the clock pins at SS).
set model_data_slews {5 20 60 180}
set model_clock_slews {10 50 100 200}
set model_loads {1 4 16 64}

source flow/lib/port_pairs.tcl

proc model_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc model_finite {value} {
    return [expr {abs($value) < 1e-3}]
}

# The launching clock and edge of a tag, or empty for a tag of no clock.
proc model_tag_launch {tag} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
        return ""
    }
    return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# The block's clock pin and the edge there that a launching clock's edge stands for. clk_axi is
# generated from clk, and its edges fall on clk's edges of the same direction.
proc model_related {clock edge} {
    switch -- $clock {
        clk - clk_axi { return [list clk $edge] }
        tck { return [list tap_tck $edge] }
    }
    error "timing model: no clock pin for clock $clock"
}

proc model_port_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "timing model: no pin for port $name"
    }
    return $pin
}

proc model_has_load {name} {
    set loads 0
    set pins [[model_port_pin $name] connected_pin_iterator]
    while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
    }
    $pins finish
    return [expr {$loads > 0}]
}

# Data ports of the mode: not a clock, not held by case analysis, and an input with a load.
proc model_data_ports {direction} {
    set names {}
    foreach port [get_ports * -filter "direction == $direction"] {
        set name [get_full_name $port]
        if {$name in {clk tap_tck VDD VSS}} continue
        if {[sta::pin_sim_logic_value [model_port_pin $name]] in {0 1}} continue
        if {$direction eq "input" && ![model_has_load $name]} continue
        lappend names $name
    }
    return $names
}

# A new clock transition is timed from scratch: OpenSTA keeps a generated clock's latency when
# only a transition at a port changes, so clk_axi's arcs would keep the first one's.
# A new load at the outputs. OpenSTA did not take a changed load into an output's delay on the
# extracted parasitics, and dropped the net's wire once the load changed again (ptw_ack_valid in
# shift read the same at 1 and 4 fF, and its wire was gone at 16), so the parasitics are read
# again after each change.
proc model_set_load {load outputs} {
    set_load $load [get_ports $outputs]
    read_spef $::build_dir/6_final.spef
}

proc model_update {{from_scratch 0}} {
    if {$from_scratch} {
        sta::delays_invalid
        sta::arrivals_invalid
    }
    sta::worst_slack_cmd max
    sta::find_requireds
}

# Times at a port for one transition and side, in ps from the launching edge, as
# {{clock edge} value}: at an input the required time (kind required), the latest allowed
# arrival on the max side and the earliest on the min side; at an output the arrival (kind
# arrival) of paths launched at registers, which keep their clock pin for pessimism removal.
proc model_port_times {name transition side kind} {
    set found {}
    set keep_latest [expr {($side eq "max") == ($kind eq "arrival")}]
    set vertex [lindex [[model_port_pin $name] vertices] 0]
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        set launch [model_tag_launch $tag]
        set time [$path $kind]
        if {$launch eq "" || ![model_finite $time]} continue
        if {$kind eq "arrival" && [string match "* crpr_pin null *" $tag]} continue
        set value [model_ps [expr {$time - [[sta::find_clock [lindex $launch 0]] time [lindex $launch 1]]}]]
        if {[dict exists $found $launch]} {
            set value [expr {$keep_latest ? max($value, [dict get $found $launch]) : min($value, [dict get $found $launch])}]
        }
        dict set found $launch $value
    }
    $paths finish
    return $found
}

# Inputs launched at their clock's ideal edge, from a list of {input clock edge}.
proc model_launch_inputs {launches} {
    foreach {input clock edge} $launches {
        unset_input_delay [get_ports $input]
        set_input_delay 0 -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] [get_ports $input]
    }
}

proc model_pin_slew {name transition side} {
    set vertex [lindex [[model_port_pin $name] vertices] 0]
    return [model_ps [$vertex slew $transition $side]]
}

# Collects every figure over the grids into the dict ::model_figures, keyed by
# {kind port ...} with one value for each grid point, in the grid's row order.
proc measure_model {} {
    set inputs [model_data_ports input]
    set outputs [model_data_ports output]
    set clocks [get_ports {clk tap_tck}]
    set ::model_figures {}

    # INPUT DELAYS
    # Each input is launched at its clock's ideal edge (the constraints are read as before the
    # tree), and at zero delay, which the required times do not depend on.
    model_update
    set launches {}
    foreach input $inputs {
        set found {}
        foreach side {max min} {
            foreach transition {rise fall} {
                set vertex [lindex [[model_port_pin $input] vertices] 0]
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set launch [model_tag_launch [[$paths next] tag]]
                    if {$launch ne "" && $launch ni $found} {
                        lappend found $launch
                    }
                }
                $paths finish
            }
        }
        if {[llength $found] != 1} {
            error "timing model: $input is launched by [llength $found] clock edges ($found), not one"
        }
        lappend launches $input {*}[lindex $found 0]
    }
    model_launch_inputs $launches

    # PORT TO PORT
    # Each input that reaches an output through logic alone is launched by a virtual clock of
    # its own, one transition at a time, so the arrival of that clock at the output is the
    # delay. Measured first, while the paths from inputs to outputs are still timed.
    set candidates [port_pairs $inputs $outputs]
    set pair_inputs [lsort -unique [lmap pair $candidates {lindex $pair 0}]]
    set pair_clocks {}
    foreach input $pair_inputs {
        dict set pair_clocks $input model_from_[dict size $pair_clocks]
        create_clock -name [dict get $pair_clocks $input] -period 1e6
    }
    # The clock pins at the clock grid's ends, for the gates that the pairs' paths share with
    # paths from registers.
    set_input_transition -max [lindex $::model_clock_slews end] $clocks
    set_input_transition -min [lindex $::model_clock_slews 0] $clocks
    foreach load $::model_loads {
        model_set_load $load $outputs
        foreach from {rise fall} {
            foreach input $pair_inputs {
                unset_input_delay [get_ports $input]
                set_input_delay 0 -clock [dict get $pair_clocks $input] -$from [get_ports $input]
            }
            foreach slew $::model_data_slews {
                # The pair's own input at the grid's transition, the others at the grid's ends.
                set_input_transition -max [lindex $::model_data_slews end] [get_ports $inputs]
                set_input_transition -min [lindex $::model_data_slews 0] [get_ports $inputs]
                set_input_transition $slew [get_ports $pair_inputs]
                model_update
                foreach pair $candidates {
                    lassign $pair input output
                    set vertex [lindex [[model_port_pin $output] vertices] 0]
                    foreach side {max min} {
                        foreach to {rise fall} {
                            set value ""
                            set paths [$vertex path_iterator $to $side]
                            while {[$paths has_next]} {
                                set path [$paths next]
                                set launch [model_tag_launch [$path tag]]
                                if {[lindex $launch 0] ne [dict get $pair_clocks $input] || ![model_finite [$path arrival]]} continue
                                set arrival [model_ps [$path arrival]]
                                if {$value eq "" || ($side eq "max" ? $arrival > $value : $arrival < $value)} {
                                    set value $arrival
                                }
                            }
                            $paths finish
                            dict set ::model_figures [list pair $input $output $side $from $to $slew $load] $value
                            if {$from eq "rise"} {
                                dict set ::model_figures [list pair_slew $input $output $side $to $slew $load] \
                                    [model_pin_slew $output $to $side]
                            }
                        }
                    }
                }
            }
        }
    }
    dict for {input clock} $pair_clocks {
        delete_clock [get_clocks $clock]
    }
    model_launch_inputs [concat {*}[lmap {input clock edge} $launches {
        expr {$input in $pair_inputs ? [list $input $clock $edge] : [continue]}
    }]]
    # A pair is one whose output some transition reaches.
    set pairs {}
    foreach pair $candidates {
        lassign $pair input output
        foreach key [dict keys $::model_figures [list pair $input $output *]] {
            if {[dict get $::model_figures $key] ne ""} {
                lappend pairs $pair
                break
            }
        }
    }
    set ::model_pairs $pairs
    puts "timing model: [llength $pairs] port pairs measured at [clock format [clock seconds] -format %T]"

    # INPUT CHECKS AND CLOCK-TO-OUTPUT
    # OpenSTA gives a pin one transition, the worst of the paths that reach it, so a gate on a
    # path from a register to an output slows with the transition at any input whose path
    # passes the same gate. Clock-to-output is therefore measured with every data input at the
    # data grid's largest transition on the late side and its smallest on the early side. The
    # input checks take the data grid at every input together.
    set_false_path -from [all_inputs] -to [all_outputs]
    set slowest [lindex $::model_data_slews end]
    set fastest [lindex $::model_data_slews 0]
    foreach clock_slew $::model_clock_slews {
        set_input_transition $clock_slew $clocks
        set from_scratch 1
        foreach data_slew $::model_data_slews {
            set_input_transition $data_slew [get_ports $inputs]
            model_update $from_scratch
            set from_scratch 0
            foreach input $inputs {
                foreach side {max min} {
                    foreach transition {rise fall} {
                        dict for {launch value} [model_port_times $input $transition $side required] {
                            dict set ::model_figures [list check $input [lindex $launch 0] $side $transition $clock_slew $data_slew] $value
                        }
                    }
                }
            }
        }
    }
    set_input_transition -max $slowest [get_ports $inputs]
    set_input_transition -min $fastest [get_ports $inputs]
    foreach load $::model_loads {
        model_set_load $load $outputs
        foreach clock_slew $::model_clock_slews {
            set_input_transition $clock_slew $clocks
            model_update 1
            foreach output $outputs {
                foreach side {max min} {
                    foreach transition {rise fall} {
                        dict for {key value} [model_port_times $output $transition $side arrival] {
                            dict set ::model_figures [list launch $output {*}$key $side $transition $clock_slew $load] $value
                        }
                        dict set ::model_figures [list slew $output $side $transition $clock_slew $load] \
                            [model_pin_slew $output $transition $side]
                    }
                }
            }
        }
    }
    puts "timing model: [llength $inputs] inputs and [llength $outputs] outputs measured at [clock format [clock seconds] -format %T]"
    set ::model_inputs $inputs
    set ::model_outputs $outputs
    # Only inputs that reach an asynchronous pin can have a recovery or removal check as their
    # worst path; the others have setup and hold.
    set ::model_roles {}
    set asynchronous {}
    foreach end [find_timing_paths -path_group asynchronous -from [get_ports $inputs] -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [[[$end path] start_path] pin]]
        if {$name ni $asynchronous} {
            lappend asynchronous $name
        }
    }
    foreach input $inputs {
        foreach side {max min} {
            dict set ::model_roles $input $side [expr {$input in $asynchronous ? [model_check_role $input $side] : ""}]
        }
    }
}

# The check type of the worst path from an input: setup or recovery on the late side, hold or
# removal on the early side.
proc model_check_role {input side} {
    set ends [find_timing_paths -from [get_ports $input] -path_delay $side]
    if {![llength $ends]} {
        return [expr {$side eq "max" ? "setup" : "hold"}]
    }
    return [[lindex $ends 0] check_role]
}

# LIBERTY TEXT

proc model_row {values} {
    return "\"[join [lmap value $values {format %.3f $value}] {, }]\""
}

proc model_table {name template rows} {
    set text "        $name\($template\) \{\n          values([join [lmap row $rows {model_row $row}] ", \\\n                 "]);\n        \}\n"
    return $text
}

proc model_templates {} {
    set slews [join $::model_data_slews ", "]
    set clock_slews [join $::model_clock_slews ", "]
    set loads [join $::model_loads ", "]
    return "  lu_table_template(stlb_check) \{
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1(\"$slews\");
    index_2(\"$clock_slews\");
  \}
  lu_table_template(stlb_clock_delay) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"$clock_slews\");
    index_2(\"$loads\");
  \}
  lu_table_template(stlb_delay) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"$slews\");
    index_2(\"$loads\");
  \}
"
}

# Setup and hold arcs at an input. A setup value counts back from the edge one period of the
# launching clock after launch, a hold value forward from the launching edge.
proc model_input_text {input} {
    set text ""
    set clocks {}
    dict for {key value} $::model_figures {
        if {[lindex $key 0] eq "check" && [lindex $key 1] eq $input && [lindex $key 2] ni $clocks} {
            lappend clocks [lindex $key 2]
        }
    }
    foreach clock $clocks {
        set period [model_ps [[sta::find_clock $clock] period]]
        set related [lindex [model_related $clock rise] 0]
        foreach side {max min} {
            set role [dict get $::model_roles $input $side]
            # Clock gating and latch checks time as setup and hold do.
            if {$role in {recovery removal}} {
                set type ${role}_rising
            } else {
                set type [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
            }
            set tables ""
            foreach transition {rise fall} {
                set rows {}
                foreach data_slew $::model_data_slews {
                    set row {}
                    foreach clock_slew $::model_clock_slews {
                        set key [list check $input $clock $side $transition $clock_slew $data_slew]
                        if {![dict exists $::model_figures $key]} break
                        set required [dict get $::model_figures $key]
                        lappend row [expr {$side eq "max" ? $period - $required + $::model_guard_ps : $required + $::model_guard_ps}]
                    }
                    if {[llength $row] != [llength $::model_clock_slews]} break
                    lappend rows $row
                }
                if {[llength $rows] == [llength $::model_data_slews]} {
                    append tables [model_table ${transition}_constraint stlb_check $rows]
                }
            }
            if {$tables eq ""} continue
            append text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n$tables      \}\n"
        }
    }
    return $text
}

# Clock-to-output arcs at an output, and its arcs from inputs through logic alone.
proc model_output_text {output side} {
    set text ""
    set launches {}
    dict for {key value} $::model_figures {
        if {[lindex $key 0] eq "launch" && [lindex $key 1] eq $output && [lindex $key 4] eq $side} {
            set launch [lrange $key 2 3]
            if {$launch ni $launches} {
                lappend launches $launch
            }
        }
    }
    set guard [expr {$side eq "max" ? $::model_guard_ps : -$::model_guard_ps}]
    foreach launch $launches {
        lassign [model_related {*}$launch] related edge
        set tables ""
        foreach transition {rise fall} {
            set delays {}
            set slews {}
            foreach clock_slew $::model_clock_slews {
                set delay_row {}
                set slew_row {}
                foreach load $::model_loads {
                    set key [list launch $output {*}$launch $side $transition $clock_slew $load]
                    if {![dict exists $::model_figures $key]} break
                    lappend delay_row [expr {[dict get $::model_figures $key] + $guard}]
                    lappend slew_row [dict get $::model_figures [list slew $output $side $transition $clock_slew $load]]
                }
                if {[llength $delay_row] != [llength $::model_loads]} break
                lappend delays $delay_row
                lappend slews $slew_row
            }
            if {[llength $delays] == [llength $::model_clock_slews]} {
                append tables [model_table cell_$transition stlb_clock_delay $delays]
                append tables [model_table ${transition}_transition stlb_clock_delay $slews]
            }
        }
        if {$tables eq ""} continue
        set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
        append text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n$tables      \}\n"
    }

    foreach pair $::model_pairs {
        lassign $pair input pair_output
        if {$pair_output ne $output} continue
        # The sense follows the transitions that pass: rise to rise and fall to fall only is
        # positive, the crossed pairs only negative, anything else non-unate.
        set passes {}
        foreach from {rise fall} {
            foreach to {rise fall} {
                # One value for each grid point, data transition by load.
                set values {}
                foreach slew $::model_data_slews {
                    foreach load $::model_loads {
                        lappend values [dict get $::model_figures [list pair $input $output $side $from $to $slew $load]]
                    }
                }
                if {"" ni $values} {
                    dict set passes $from,$to $values
                }
            }
        }
        set keys [lsort [dict keys $passes]]
        if {$keys eq {fall,fall rise,rise}} {
            set sense positive_unate
        } elseif {$keys eq {fall,rise rise,fall}} {
            set sense negative_unate
        } else {
            set sense non_unate
        }
        set tables ""
        foreach to {rise fall} {
            set candidates [lmap from {rise fall} {expr {[dict exists $passes $from,$to] ? [dict get $passes $from,$to] : [continue]}}]
            if {![llength $candidates]} continue
            set values {}
            set slews {}
            set point 0
            foreach slew $::model_data_slews {
                set row {}
                set slew_row {}
                foreach load $::model_loads {
                    set worst [lmap candidate $candidates {lindex $candidate $point}]
                    set worst [expr {$side eq "max" ? [tcl::mathfunc::max {*}$worst] : [tcl::mathfunc::min {*}$worst]}]
                    lappend row [expr {$worst + $guard}]
                    lappend slew_row [dict get $::model_figures [list pair_slew $input $output $side $to $slew $load]]
                    incr point
                }
                lappend values $row
                lappend slews $slew_row
            }
            append tables [model_table cell_$to stlb_delay $values]
            append tables [model_table ${to}_transition stlb_delay $slews]
        }
        if {$tables eq ""} continue
        append text "      timing() \{\n        related_pin : \"$input\";\n        timing_sense : $sense;\n        timing_type : combinational;\n$tables      \}\n"
    }
    return $text
}

# The writer's own library gives the header, the bus types, the pins with their capacitance and
# the clock pins' insertion delays. Its data arcs are taken out and the measured ones put in.
proc model_liberty {skeleton side library comment} {
    set text ""
    set arcs {}
    foreach input $::model_inputs {
        dict set arcs $input [model_input_text $input]
    }
    foreach output $::model_outputs {
        dict set arcs $output [model_output_text $output $side]
    }
    set lines [split $skeleton \n]
    set out {}
    set skipping 0
    set output 0
    set group {}
    foreach line $lines {
        if {$skipping} {
            lappend group $line
            if {$line eq "      \}"} {
                set skipping 0
                # The insertion delays at the clock pins stay.
                if {[regexp {timing_type : (min|max)_clock_tree_path;} [join $group \n]]} {
                    lappend out {*}$group
                }
            }
            continue
        }
        if {$line eq "      timing() \{"} {
            set skipping 1
            set group [list $line]
            continue
        }
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        }
        # An output's tables hold its wire inside the block, where the writer gives the wire as
        # the pin's capacitance as well, which a chip would add to its own load.
        if {[regexp {^    pin\(} $line]} {
            set output 0
        } elseif {$line eq "      direction : output;"} {
            set output 1
        } elseif {$output && [regexp {^      capacitance : } $line]} {
            set line "      capacitance : 0.0000;"
        }
        lappend out $line
        if {[regexp {^  nom_voltage } $line]} {
            lappend out "" {*}[split [string trimright [model_templates] \n] \n]
        }
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name] && [dict exists $arcs $name]} {
            set arc_text [string trimright [dict get $arcs $name] \n]
            if {$arc_text ne ""} {
                lappend out {*}[split $arc_text \n]
            }
        }
    }
    set text [join $out \n]
    if {![regsub {comment\s*: "";} $text "comment : \"$comment\";" text]} {
        error "timing model: no comment line in the writer's library"
    }

    return [model_supply_pins $text]
}

# The model writer gives the supplies as signal inputs. They become supply pins at the corner's
# voltage.
proc model_supply_pins {text} {
    regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
    foreach {supply type level} [list VDD primary_power $voltage VSS primary_ground 0] {
        set pattern "\n    pin\\(\"$supply\"\\) \\{\[^\}\]*\\}\n"
        set replacement "\n    pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    }\n"
        if {![regsub $pattern $text $replacement text]} {
            error "timing model: no pin $supply in the writer's library"
        }
        regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1  voltage_map ($supply, $level);\n" text
    }
    return $text
}
