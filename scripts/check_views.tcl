source flow/stlb/setup.tcl
set part $::env(CHECK_PART)
set views_dir $::env(CHECK_VIEWS)
set work_dir $::env(CHECK_WORK)
set failures 0

proc check {condition what} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_views: PASS $what"
    } else {
        puts "check_views: FAIL $what"
        incr ::failures
    }
}

proc give_up {message} {
    puts "check_views: ERROR $message"
    exit 2
}

proc need {file} {
    if {![file exists $file]} {
        give_up "missing $file"
    }
    return $file
}

proc finish {} {
    exit [expr {$::failures ? 1 : 0}]
}

# Signal ports from the netlist's module header: name and direction, one a line.
proc netlist_ports {} {
    set channel [open [need $::work_dir/ports.txt]]
    set ports {}
    foreach line [split [string trim [read $channel]] \n] {
        dict set ports [lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $ports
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

proc expected_side {name} {
    switch -glob -- $name {
        l1_* { return west }
        ptw_* { return east }
        default { return south }
    }
}

proc listed {items} {
    if {![llength $items]} {
        return none
    }
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    return [join $shown ", "]
}

# NETLIST AND PARASITICS
if {$part eq "netlist"} {
    source flow/lib/flow.tcl
    source flow/lib/backend.tcl
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
    read_liberty $macro_lib
    read_verilog [need $views_dir/stlb.v]
    link_design $design

    set linked {}
    foreach port [concat [all_inputs] [all_outputs]] {
        dict set linked [get_full_name $port] [get_property $port direction]
    }
    set header [netlist_ports]
    set differ [lsearch -all -inline -not -exact [lmap {name direction} $linked {
        expr {[dict exists $header $name] && [dict get $header $name] eq $direction ? "" : $name}
    }] ""]
    check {[dict size $linked] == [dict size $header] && [llength $differ] == 0} \
        "the linked netlist has the [dict size $header] ports of the module header (differ: [listed $differ])"

    # Outputs tied to a constant and inputs with no load have no arc in a model.
    set channel [open $work_dir/arcless.txt w]
    foreach port [all_outputs] {
        if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} {
            puts $channel [get_full_name $port]
        }
    }
    foreach port [all_inputs] {
        if {![has_load [get_full_name $port]]} {
            puts $channel [get_full_name $port]
        }
    }
    close $channel

    set unlinked {}
    foreach inst [get_cells *] {
        if {[$inst liberty_cell] eq "NULL"} {
            lappend unlinked [get_full_name $inst]
        }
    }
    check {[llength $unlinked] == 0} "every instance of stlb.v has a Liberty cell ([llength [get_cells *]] instances; unlinked: [listed $unlinked])"

    # ASAP7 has one set of extraction rules, so the two corners' files must be one extraction.
    set spef_ss [need $views_dir/stlb_ss.spef]
    set spef_ff [need $views_dir/stlb_ff.spef]
    set same [expr {![catch {exec cmp -s $spef_ss $spef_ff}]}]
    check {$same} "stlb_ss.spef and stlb_ff.spef are the same extraction"
    read_spef $spef_ss
    sta::with_output_to_variable report {
        report_parasitic_annotation -report_unannotated
    }
    puts $report
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] \
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        give_up "report_parasitic_annotation gave no counts"
    }
    # A driver with no load, such as an unused input, has no wire to annotate.
    regexp {unannotated drivers\.\n(.*?)Found} $report -> names
    set loaded {}
    set unloaded {}
    foreach driver [split [string trim $names] \n] {
        set driver [string trim $driver]
        if {[has_load $driver]} {
            lappend loaded $driver
        } else {
            lappend unloaded $driver
        }
    }
    check {[llength $loaded] == 0 && $partial == 0} \
        "stlb_ss.spef annotates every loaded net: [llength $loaded] drivers unannotated ([listed $loaded]), $partial partially annotated; no load: [listed $unloaded]"
    finish
}

# LIBERTY
if {$part eq "liberty"} {
    set lib_name $::env(CHECK_LIB)
    set mode $::env(CHECK_MODE)
    set lib_file [need $views_dir/$lib_name]
    read_liberty $lib_file
    set cell [sta::find_liberty_cell $design]
    if {$cell eq "NULL" || $cell eq ""} {
        check 0 "$lib_name has a cell $design"
        finish
    }

    # Pins held constant in the mode have no arcs in its model.
    set constants {}
    set channel [open [need $views_dir/stlb_$mode.sdc]]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> ports]} {
            lappend constants {*}$ports
        }
    }
    close $channel
    set channel [open [need $work_dir/arcless.txt]]
    set arcless [split [string trim [read $channel]] \n]
    close $channel

    set pins {}
    set members [$cell liberty_port_iterator]
    while {[$members has_next]} {
        set port [$members next]
        if {[$port is_pwr_gnd]} {
            dict set pins [$port name] supply
        } elseif {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                dict set pins [[$bits next] name] [get_property [get_lib_pins $design/[$port name]] direction]
            }
            $bits finish
        } else {
            dict set pins [$port name] [get_property [get_lib_pins $design/[$port name]] direction]
        }
    }
    $members finish

    set missing {}
    set wrong {}
    dict for {name direction} [netlist_ports] {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend wrong $name
        }
    }
    check {[llength $missing] == 0} "$lib_name has every port of the netlist (missing: [listed $missing])"
    check {[llength $wrong] == 0} "$lib_name port directions match the netlist (wrong: [listed $wrong])"
    check {[dict exists $pins VDD] && [dict get $pins VDD] eq "supply" && [dict exists $pins VSS] && [dict get $pins VSS] eq "supply"} \
        "$lib_name has VDD and VSS as supply pins"

    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        dict lappend arcs [[$arc_set to] name] [list [expr {$from eq "NULL" ? "" : [$from name]}] [$arc_set role]]
    }
    set clocks {clk tap_tck}
    foreach clock $clocks {
        set roles [lmap arc [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}] {lindex $arc 1}]
        check {"min clock tree path" in $roles && "max clock tree path" in $roles} \
            "$lib_name gives clock pin $clock its insertion delay"
    }
    set no_checks {}
    set no_outputs {}
    dict for {name direction} [netlist_ports] {
        if {$name in $clocks || $name in $constants || $name in $arcless || ![dict exists $pins $name]} continue
        set found {}
        foreach arc [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}] {
            lassign $arc from role
            if {$from in $clocks} {
                lappend found $role
            }
        }
        if {$direction eq "input"} {
            if {!(("setup" in $found || "recovery" in $found) && ("hold" in $found || "removal" in $found))} {
                lappend no_checks $name
            }
        } elseif {"Reg Clk to Q" ni $found} {
            lappend no_outputs $name
        }
    }
    # In the test modes the block itself times no path at some ports (in shift the scan enable
    # selects every flop's scan input, so the functional inputs reach no check), so there the
    # ports without arcs are listed, and make compare-views holds every port that the block
    # times against the model. The functional mode's models must have arcs at every port.
    if {$mode eq "func"} {
        check {[llength $no_checks] == 0} \
            "$lib_name has setup and hold against a clock pin at every input but [join $constants {, }] and those without a load (none: [listed $no_checks])"
        check {[llength $no_outputs] == 0} \
            "$lib_name has a clock-to-output arc at every output but the tied ones (none: [listed $no_outputs]; without arcs: [join $arcless {, }])"
    } else {
        check 1 "$lib_name, $mode mode: [llength $no_checks] inputs without setup and hold ([listed $no_checks]) and [llength $no_outputs] outputs without clock-to-output ([listed $no_outputs]), left to make compare-views"
    }
    finish
}

# ABSTRACT
if {$part eq "lef"} {
    read_lef $tech_lef
    read_lef [need $views_dir/stlb.lef]
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findMaster $design]
        if {$found ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        check 0 "stlb.lef has a macro $design"
        finish
    }
    set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width [$master getWidth]
    set height [$master getHeight]
    check {[$master getType] eq "BLOCK"} "stlb.lef macro class [$master getType]"

    # The outline for the layout part.
    set channel [open $work_dir/lef.txt w]
    puts $channel "size [expr {$width / $units}] [expr {$height / $units}]"

    set ports [netlist_ports]
    set missing [dict keys $ports]
    set extra {}
    set misplaced {}
    set bad_layers {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict lappend supplies $name [list [[$box getTechLayer] getName] \
                        [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]]
                }
            }
            continue
        }
        if {![dict exists $ports $name]} {
            lappend extra $name
            continue
        }
        set missing [lsearch -all -inline -not -exact $missing $name]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set sides {}
                if {[$box xMin] == 0} { lappend sides west }
                if {[$box xMax] == $width} { lappend sides east }
                if {[$box yMin] == 0} { lappend sides south }
                if {[$box yMax] == $height} { lappend sides north }
                if {$sides ne [list [expected_side $name]]} {
                    lappend misplaced "$name on [expr {[llength $sides] ? [join $sides /] : "no edge"}]"
                }
                if {![regexp {^M[1-7]$} $layer]} {
                    lappend bad_layers "$name on $layer"
                }
                puts $channel [format "pin %s %s %.4f %.4f %.4f %.4f" $name $layer [expr {[$box xMin] / $units}] \
                    [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
            }
        }
    }
    close $channel
    check {[llength $missing] == 0 && [llength $extra] == 0} \
        "stlb.lef pins match the netlist's [dict size $ports] ports (missing: [listed $missing]; extra: [listed $extra])"
    check {[llength $misplaced] == 0} \
        "stlb.lef pins on their sides, l1_ west, ptw_ east, the rest south (wrong: [listed $misplaced])"
    check {[llength $bad_layers] == 0} "stlb.lef signal pins on M1 to M7 (wrong: [listed $bad_layers])"

    # Obstructions cover the whole outline on M1 to M7 and nothing else.
    set covered {}
    set other {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[regexp {^M[1-7]$} $layer] && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend covered $layer
        } elseif {$layer ni $other} {
            lappend other $layer
        }
    }
    check {[lsort -unique $covered] eq {M1 M2 M3 M4 M5 M6 M7}} \
        "stlb.lef obstructs the whole outline on M1 to M7 (found: [lsort -unique $covered])"
    check {[llength $other] == 0} "stlb.lef has no other obstruction (found on: [listed $other])"

    # Supply pins on M8 and M9, with both nets on M9 under every bump column.
    foreach supply {VDD VSS} {
        set shapes [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : {}}]
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        check {$layers eq {M8 M9}} "stlb.lef $supply pins on M8 and M9 (found: $layers)"
        set uncovered {}
        for {set column [expr {$bump_pitch / 2}]} {$column < $width / $units} {set column [expr {$column + $bump_pitch}]} {
            set near 0
            foreach shape $shapes {
                lassign $shape layer low high
                if {$layer eq "M9" && $low >= $column - $bump_pad / 2 && $high <= $column + $bump_pad / 2} {
                    set near 1
                }
            }
            if {!$near} {
                lappend uncovered $column
            }
        }
        check {[llength $uncovered] == 0} "stlb.lef $supply has an M9 pin under every bump column (columns without one: [listed $uncovered])"
    }
    finish
}

give_up "unknown part $part"
