# One corner's cell libraries, the SRAM's view, the final database and its extracted parasitics,
# for the sessions that read the finished block: the views, their comparison and the bad input
# of that comparison.
proc load_final_corner {corner} {
    set_thread_count $::thread_count
    source $::platform_dir/liberty_suppressions.tcl
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_liberty $::macro_lib
    read_db $::build_dir/6_final.odb
    read_spef $::build_dir/6_final.spef
}

# OpenSTA passes no rising edge through a clock gate whose ENA or SE pin is held at 1, so with
# scan_en held at 1 (scan shift) every register behind a clock gate is left untimed, the first
# and last cells of the scan chains among them, where the sign-off command times them. When the
# mode holds scan_en at 1, the constant is moved from the port to the scan cells' SE pins, and
# the clock gates' test enables stay free, so that the clock passes them. The port is listed in
# ::held_ports, which the sessions leave out as a constant port.
set held_ports {}
proc free_clock_gate_test_enables {} {
    set port [sta::find_pin scan_en]
    if {[sta::pin_sim_logic_value $port] ne "1"} {
        return
    }
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach pin [get_pins */SE] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend scan_enables $pin
        }
    }
    set_case_analysis 1 $scan_enables
    lappend ::held_ports scan_en
    puts "scan_en: held at 1 at [llength $scan_enables] scan cells, free at the clock gates"
}
