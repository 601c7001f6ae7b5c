# ECO SESSIONS
# Each repair session loads one corner, as sign-off times them. With both loaded, clk_axi's
# latency mixes them, and the flow saw hold misses of up to 78 ps that the fast corner alone
# does not have. Both sessions read the routed database's parasitics, so nets that the slow
# session changed are estimated in the fast one.
proc load_eco_corner {database corner} {
    set ::backend_corners [list $corner]
    load_backend $database 1 0
    rename_nets_apart
    apply_dont_use
    read_spef -corner $corner $::build_dir/6_eco_start.spef
    constrain_backend
}

# The repair sessions change nets without a global router of their own. The route session then
# routes globally again, and only the nets whose wires were cleared keep their guides. No clock
# net may change its pins, so that every clock wire stays.
proc start_edits {} {
    set ::pins_before [net_pins]
    set ::masters_before [instance_masters]
}

proc finish_edits {} {
    legalize_edits $::masters_before
    clear_changed_wires $::pins_before
    check_placement -verbose
}

# ECO ROUTING
# {net {instance/pin:master@x,y,orientation ...}} for every signal net. The master counts
# because a resized cell keeps its place but not its pin shapes: on the second ECO route a
# flop resized from SDFHx1 to SDFHx2 in place left its D net's kept wire short of the pin, and
# the router stopped with DRT-0206 (checkConnectivity) after its first pass.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,],[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# Wires of nets whose pins changed or moved are removed, so the router lays them again.
proc clear_changed_wires {before} {
    set cleared 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net getSigType] eq "CLOCK"} {
            error "eco: the edits changed the pins of clock net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    utl::report "eco: wires of $cleared nets cleared"
    return $cleared
}

# Signal nets with two pins or more and no wire: those that the repair sessions cleared or added.
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets [$net getName]
    }
    return $nets
}

# The detailed router lays every net that has guides and ignores the wires it already has, so
# guides stay only on the nets whose wires were cleared.
proc drop_routed_guides {} {
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $net clearGuides
        incr kept
    }
    utl::report "eco: $kept routed nets keep their wires"
}

# Nets named in the router's Short markers. A marker's sources read "net:NAME" (or
# "obs:..." for a blockage). Supply and clock nets are left alone; a short without a signal
# net is reported, and its marker still counts in the stage's figures.
proc short_nets {report} {
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set nets {}
    set in_short 0
    foreach line $lines {
        if {[regexp {violation type:\s*(\S+)} $line -> type]} {
            set in_short [string match -nocase *short* $type]
        } elseif {$in_short && [regexp {srcs:(.*)$} $line -> sources]} {
            set found [regexp -all -inline {net:(\S+)} $sources]
            set signal 0
            foreach {match name} $found {
                set net [[ord::get_db_block] findNet $name]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                set signal 1
                if {[lsearch -exact $nets $name] < 0} {
                    lappend nets $name
                }
            }
            if {!$signal} {
                utl::report "eco: a short with no signal net in $report: $line"
            }
            set in_short 0
        }
    }
    return $nets
}

# Cells that the edits left as they were are locked, so legalization moves only new and
# resized ones.
proc legalize_edits {masters_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} continue
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# NET NAMES
# Verilog does not allow a net and an instance of one name in a module, and SPEF then names
# the net's nodes like the instance's pins. The clock and scan stages name a buffer's or
# latch's output net after the cell, so such nets get a suffix.
proc rename_nets_apart {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    utl::report "$renamed nets renamed apart from instances"
}

# SLEW AT FAR LOADS
# repair_design judges slew on its own wire estimate, not on the routed parasitics. In the
# sixth whole build it passed over a scan enable net whose far loads read 346 ps against the
# 320 ps limit, 26 ps at its BUFx24 driver, from the resistance of a 40 um run. Each net with
# loads over the limit gets a buffer for those loads and their neighbours within 12 um,
# placed halfway between the driver and them.
proc split_slow_loads {buffer_cell} {
    set report $::build_dir/reports/eco_slow_loads.rpt
    report_check_types -max_slew -violators > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set far {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "eco: slew report names $name, which is not a pin"
        }
        dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set count 0
    dict for {net_name pins} $far {
        set net [get_nets $net_name]
        # An input port's net (its input buffer placed away from the pin) counts from the pin.
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $drivers] + [llength $ports] != 1} {
            error "eco: net $net_name of slow loads has [llength $drivers] drivers and\
                [llength $ports] input ports"
        }
        if {[llength $drivers] == 1} {
            lassign [pin_location [lindex $drivers 0]] driver_x driver_y
        } else {
            lassign [port_location [lindex $ports 0]] driver_x driver_y
        }
        set slow {}
        foreach pin $pins {
            lappend slow [pin_location $pin]
        }
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lassign [pin_location $load] x y
            foreach point $slow {
                lassign $point slow_x slow_y
                if {abs($x - $slow_x) + abs($y - $slow_y) <= 12.0} {
                    lappend loads [get_full_name $load]
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    break
                }
            }
        }
        set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
        set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
        incr count
        utl::report "eco: [llength $loads] loads of $net_name moved to eco_slew_$count at [format {%.2f %.2f} $x $y]"
        insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $loads -location [list $x $y] \
            -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    }
    return $count
}

# A port's pin centre in um.
proc port_location {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} {
        error "eco: no port [get_full_name $port] in the database"
    }
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A pin's instance origin in um.
proc pin_location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
        error "eco: no instance of [get_full_name $pin] in the database"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
