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
        [$inst findITerm SE] connect $enable
        incr replaced
    }
    utl::report "scan: $replaced flops replaced, $kept kept"
    return $replaced
}
