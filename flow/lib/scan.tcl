proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $::scan_enable_port]
    if {$enable eq "NULL"} {
        error "scan: no net for port $::scan_enable_port"
    }
    set replaced 0
    set kept 0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF\w+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} continue
        if {![dict exists $::scan_twins $base]} continue
        set name [$inst getName]
        set excluded 0
        foreach pattern $::scan_exclude {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            incr kept
            continue
        }

        set twin [$db findMaster [dict get $::scan_twins $base]_ASAP7_75t_$vt]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $term] connect $net
            }
        }
        # SI stays open until the chains are stitched after placement.
        [$inst findITerm SE] connect $enable
        incr replaced
    }
    utl::report "scan: $replaced flops replaced, $kept kept"
    return $replaced
}

# One buffer for the scan enables of each square bin of flops, placed at their centroid,
# so that the resizer is not left to split one net of about 11,000 loads.
proc build_scan_enable_tree {bin_size buffer_master} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    set bin [expr {round($bin_size * $units)}]
    set root "NULL"
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SE]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {$root eq "NULL"} {
            set root $net
        } elseif {$net ne $root} {
            error "scan: scan enables on [$root getName] and [$net getName]"
        }
        lassign [$inst getLocation] x y
        dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $iterm
    }

    set count 0
    dict for {key iterms} $bins {
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_$count]
        set net [odb::dbNet_create $block scan_enable_$count]
        $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        incr count
    }
    utl::report "scan: $count scan enable buffers for bins of $bin_size um"
}
