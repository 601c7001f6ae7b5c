# ECO ROUTING
# {net {instance/pin@x,y,orientation ...}} for every signal net.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,],[$inst getOrient]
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
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    utl::report "eco: wires of $cleared nets cleared"
    return $cleared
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

# PORT HOLD
# Hold repair leaves paths from an input port straight to an output port. Each such output
# gets plain buffers in front of its port buffer, enough for the slack and margin at the
# given delay per buffer. Margin and step are in ps.
proc pad_port_hold {margin step cell} {
    set padded 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {![$pin is_top_level_port]} continue
        set port_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        set driver [net_driver $port_net]
        if {$driver eq "NULL"} continue
        set load [get_full_name [$driver getInst]]/A
        set count [expr {int(ceil(($margin - [$path_end slack] * 1e12) / $step))}]
        lassign [[$driver getInst] getLocation] x y
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
        }
        utl::report [format "eco: %d buffers ahead of %s at %.1f ps" $count [get_full_name $pin] [expr {[$path_end slack] * 1e12}]]
        incr padded $count
    }
    return $padded
}
