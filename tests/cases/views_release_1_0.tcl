# Release 1.0's timing model writer, kept as the bad input of make compare-views-bad: one
# library for each corner, functional mode only, written by write_timing_model with the AXI arcs
# added, without derates or clock uncertainty, and with the late path in every output table.
# VIEW_CORNER names the corner (SS, TT or FF) and VIEWS_DIR the folder for stlb_CORNER.lib.
source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set name [string tolower $corner]
file mkdir $views_dir
source flow/lib/final_session.tcl
load_final_corner $corner

# TIMING MODEL
# write_timing_model counts an input's driving cell into every arc from it, so the model is
# written with the functional constraints minus their drivers.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set lib_file $views_dir/stlb_$name.lib
write_timing_model -library_name stlb_$name -cell_name $design $lib_file.raw
report_checks -path_delay min_max -digits 3
set channel [open $lib_file.raw]
set liberty [read $channel]
close $channel

# AXI PORT ARCS
# The model writer relates arcs only to clocks defined at ports. clk_axi is generated at the AXI
# clock gate, so the AXI ports come out with no arcs, and they are added here against clk. A
# setup value counts back from the clk_axi edge that captures, two clk cycles after launch, and
# a hold value from the launching edge, so the chip times these ports as two-cycle paths.
# The writer leaves out derates and clock uncertainty, which the chip's constraints apply, so
# these arcs are measured without them as well.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_false_path -from [all_inputs] -to [all_outputs]

# Allowed arrivals at an input and arrivals at an output, in ps from the launching edge, for one
# transition. Only paths launched at registers count at an output, and those keep their clock
# pin for pessimism removal.
proc port_times {port_name transition side kind} {
    set times {}
    set vertex [lindex [[sta::find_pin $port_name] vertices] 0]
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {$kind eq "arrival" && [string match "* crpr_pin null *" $tag]} continue
        set value [expr {$kind eq "arrival" ? [$path arrival] : [$path required]}]
        if {[regexp {^\S+ \S+ \S+ clk_axi \^ } $tag] && abs($value) < 1e-3} {
            lappend times [expr {$value * 1e12}]
        }
    }
    $paths finish
    if {![llength $times]} {
        error "views: $port_name has no $side $kind from clk_axi"
    }
    set latest [expr {($side eq "max") == ($kind eq "arrival")}]
    return [tcl::mathfunc::[expr {$latest ? "max" : "min"}] {*}$times]
}

proc liberty_values {values} {
    return [join [lmap value $values {format %.5f $value}] ,]
}

proc timing_group {type tables} {
    set text "      timing() \{\n        related_pin : \"clk\";\n        timing_type : $type;\n"
    foreach {table template index values} $tables {
        append text "        $table\($template\) \{\n"
        if {$index ne ""} {
            append text "          index_1(\"$index\");\n"
        }
        append text "          values(\"[liberty_values $values]\");\n        \}\n"
    }
    return "$text      \}\n"
}

sta::worst_slack_cmd max
sta::find_requireds
set axi_period [expr {2 * $clock_period_ps}]
set arcs {}
# The address bits below the word, axi_araddr[1:0] and axi_awaddr[1:0], have no load and get no arc.
foreach port [get_ports axi_* -filter "direction == input"] {
    set port_name [get_full_name $port]
    set loads 0
    set pins [[sta::find_pin $port_name] connected_pin_iterator]
    while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
    }
    $pins finish
    if {!$loads} continue
    set setup {}
    set hold {}
    foreach transition {rise fall} {
        lappend setup [expr {$axi_period - [port_times $port_name $transition max required]}]
        lappend hold [port_times $port_name $transition min required]
    }
    dict set arcs $port_name [timing_group setup_rising [list rise_constraint scalar "" [lindex $setup 0] \
        fall_constraint scalar "" [lindex $setup 1]]][timing_group hold_rising [list \
        rise_constraint scalar "" [lindex $hold 0] fall_constraint scalar "" [lindex $hold 1]]]
}

# Clock-to-output at the loads of the writer's own output tables.
if {![regexp {cell_rise\((\w+)\) \{\s*index_1\("([^"]+)"\)} $liberty -> template index]} {
    error "views: no output table in $lib_file.raw"
}
set loads [lmap load [split $index ,] {string trim $load}]
# axi_bresp[0] and axi_rresp[0] are tied low and get no arc.
set outputs {}
foreach port [get_ports axi_* -filter "direction == output"] {
    if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] ni {0 1}} {
        lappend outputs $port
    }
}
set tables {}
foreach load $loads {
    set_load $load $outputs
    sta::worst_slack_cmd max
    foreach port $outputs {
        set port_name [get_full_name $port]
        set vertex [lindex [[sta::find_pin $port_name] vertices] 0]
        foreach transition {rise fall} {
            dict lappend tables $port_name,$transition [port_times $port_name $transition max arrival]
            dict lappend tables $port_name,${transition}_slew [expr {[$vertex slew $transition max] * 1e12}]
        }
    }
}
foreach port $outputs {
    set port_name [get_full_name $port]
    set groups {}
    foreach {table key} {cell_rise rise rise_transition rise_slew cell_fall fall fall_transition fall_slew} {
        lappend groups $table $template $index [dict get $tables $port_name,$key]
    }
    dict set arcs $port_name [timing_group rising_edge $groups]
}
dict for {port_name text} $arcs {
    set start [string first "    pin(\"$port_name\") \{\n" $liberty]
    if {$start < 0} {
        error "views: no pin $port_name in $lib_file.raw"
    }
    set at [expr {[string first "\n" $liberty $start] + 1}]
    set liberty [string range $liberty 0 [expr {$at - 1}]]$text[string range $liberty $at end]
}

# SUPPLY PINS
# The writer gives the supplies as signal inputs. They become supply pins at the corner's voltage.
source flow/lib/timing_model.tcl
set liberty [model_supply_pins $liberty]
regsub {comment\s*: "";} $liberty "comment : \"AXI ports are timed against clk as two-cycle paths from the clk_axi edges\";" liberty
set channel [open $lib_file w]
puts -nonewline $channel $liberty
close $channel
file delete $lib_file.raw
