source flow/stlb/setup.tcl
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set out_file $::env(COMPARE_OUT)
set port_load 4.0                               ;# fF, as the functional constraints set it

# Latest and earliest allowed arrival at each input, and the clock-to-output range at each output,
# all in ps from the launching clock edge. The values come from the stored paths at each port, one
# for each launching clock edge, so no path search is needed. A path launched at a register
# keeps its clock pin for pessimism removal, and one launched at an input does not.
proc port_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "compare_views: no pin for port $name"
    }
    return $pin
}

proc launch_edge_time {tag} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
        return ""
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    return [list $clock [[sta::find_clock $clock] time $edge]]
}

proc port_figures {pin} {
    set figures {}
    foreach vertex [$pin vertices] {
        foreach side {max min} {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [$path tag]
                    set launch [launch_edge_time $tag]
                    if {$launch eq ""} continue
                    set from_register [expr {![string match "* crpr_pin null *" $tag]}]
                    lassign $launch clock edge_time
                    lappend figures [list $side $clock $from_register [expr {[$path arrival] - $edge_time}] \
                        [expr {[$path required] - $edge_time}]]
                }
                $paths finish
            }
        }
    }
    return $figures
}

proc has_load {port_name} {
    set loads 0
    set pins [[sta::find_pin $port_name] connected_pin_iterator]
    while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
    }
    $pins finish
    return [expr {$loads > 0}]
}

proc finite {value} {
    return [expr {abs($value) < 1e-3}]
}

proc write_figures {file} {
    sta::worst_slack_cmd max
    sta::find_requireds
    set channel [open $file w]
    puts $channel "port,direction,clock,setup_required_ps,hold_required_ps,output_max_ps,output_min_ps"
    foreach port [lsort [concat [all_inputs] [all_outputs]]] {
        set name [get_full_name $port]
        if {$name in {clk tap_tck VDD VSS}} continue
        set pin [port_pin $name]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set direction [get_property $port direction]
        if {$direction eq "input" && ![has_load $name]} continue
        set setup ""
        set hold ""
        set latest ""
        set earliest ""
        set clocks {}
        foreach item [port_figures $pin] {
            lassign $item side clock from_register arrival required
            if {$direction eq "input"} {
                if {![finite $required]} continue
                if {$side eq "max"} {
                    set setup [expr {$setup eq "" ? $required : min($setup, $required)}]
                } else {
                    set hold [expr {$hold eq "" ? $required : max($hold, $required)}]
                }
            } else {
                if {!$from_register || ![finite $arrival]} continue
                if {$side eq "max"} {
                    set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
                } else {
                    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
                }
            }
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
        }
        set row [list $name $direction [join [lsort $clocks] " "]]
        foreach value [list $setup $hold $latest $earliest] {
            lappend row [expr {$value eq "" ? "" : [format %.1f [expr {$value * 1e12}]]}]
        }
        puts $channel [join $row ,]
    }
    close $channel
}

# BLOCK
# The flat routed netlist with its parasitics and the functional constraints as the views read
# them, without drivers at the inputs.
if {$side eq "block"} {
    source flow/lib/flow.tcl
    source flow/lib/backend.tcl
    set_thread_count $thread_count
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_liberty $macro_lib
    read_db $build_dir/6_final.odb
    read_spef $build_dir/6_final.spef
    rename set_driving_cell ""
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $sdc_dir/func.sdc
    set_propagated_clock [all_clocks]
    set_false_path -from [all_inputs] -to [all_outputs]

    # Without derates and uncertainty, for telling what the model leaves out.
    if {[info exists ::env(COMPARE_NO_MARGINS)]} {
        unset_timing_derate
        set_clock_uncertainty 0 [all_clocks]
    }
    write_figures $out_file
    exit
}

# MODEL
# The Liberty model in a wrapper of its own, with ideal clocks at its pins and the ports at
# zero delay, so the model's arcs give the allowed arrivals directly. The AXI ports are
# launched and captured by a virtual clk_axi and take two clk cycles, as inside the block.
set lib_file $::env(COMPARE_LIB)
read_liberty $lib_file
set cell [sta::find_liberty_cell $design]
if {$cell eq "NULL" || $cell eq ""} {
    error "compare_views: no cell $design in $lib_file"
}
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [$port name]
    set direction [get_property [get_lib_pins $design/$name] direction]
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

create_clock -name clk -period $clock_period_ps [get_ports clk]
create_clock -name tck -period 40000 [get_ports tap_tck]
set_propagated_clock [get_clocks {clk tck}]
create_clock -name clk_axi -period [expr {2 * $clock_period_ps}] -waveform [list 0 $clock_period_ps]
set_multicycle_path -setup 2 -from [get_clocks clk_axi] -to [get_clocks clk]
set_multicycle_path -hold -end 1 -from [get_clocks clk_axi] -to [get_clocks clk]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|tap_tck)$}]
foreach name $data_inputs {
    switch -glob -- $name {
        tap_* { set clock tck }
        axi_* { set clock clk_axi }
        default { set clock clk }
    }
    set_input_delay 0 -clock $clock [get_ports $name]
}
set_load $port_load [all_outputs]
set_false_path -from [all_inputs] -to [all_outputs]
write_figures $out_file
