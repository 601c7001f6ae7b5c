proc read_libraries {} {
    source $::platform_dir/liberty_suppressions.tcl
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_liberty $::macro_lib
}

proc read_kit {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::macro_lef
    read_libraries
}

proc load_stage {database mode} {
    set_thread_count $::thread_count
    read_libraries
    read_db $database
    read_sdc $::sdc_dir/$mode.sdc
    set_wire_parasitics
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# Kit RC for M1 to M7. M8 and M9 carry only the grid and have none, which stops the
# drop analysis, so they get the extraction rules' values.
proc set_wire_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc apply_dont_use {} {
    foreach pattern $::place_dont_use {
        set_dont_use [get_lib_cells */$pattern]
    }
}

proc constrain_pins {} {
    foreach {side patterns} $::pin_sides {
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend names [get_full_name $port]
            }
        }
        set_io_pin_constraint -region $side:* -pin_names $names
    }
}

proc place_centre_pin {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    place_pin -pin_name $::centre_pin -layer $::pin_layer_vertical -location [list $centre 0] \
        -pin_size {0.024 0.3} -force_to_die_boundary
}

proc place_ports {} {
    place_centre_pin
    constrain_pins
    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
        -min_distance 4 -min_distance_in_tracks -corner_avoidance 2
}

proc report_timing_summary {file} {
    set channel [open $file w]
    puts $channel "wns [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
    puts $channel "tns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
    puts $channel "hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
    close $channel
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > [file rootname $file].paths
}

# One line per endpoint: slack, cells on the path, startpoint and endpoint.
proc report_worst_paths {file count} {
    set channel [open $file w]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set cells 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr cells
            }
        }
        puts $channel [format "%8.1f %3d %s -> %s" [get_property $path slack] $cells \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $channel
}

proc count_by_vt {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc cell_area {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    return $area
}
