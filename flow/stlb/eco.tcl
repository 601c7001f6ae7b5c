source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/parasitics.tcl
source flow/stlb/repair.tcl
load_backend $build_dir/6_eco_fast.odb
set reports $build_dir/reports
file mkdir $reports

set route_passes 10
set route_attempts 3

proc clear_net_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The layer adjustments are those of the global route stage, and only the nets without wires
# keep their guides. Returns the router's marker count.
proc route_cleared_nets {drc_report} {
    for {set attempt 1} {1} {incr attempt} {
        set_layer_adjustments
        global_route -congestion_iterations 100 \
            -congestion_report_file $::build_dir/reports/6_eco_congestion.rpt
        drop_routed_guides
        file delete -force $drc_report
        set command [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 \
            -droute_end_iter $::route_passes -verbose 1]
        if {![catch {tee -variable ::route_output $command} message]} {
            return [count_route_violations $drc_report]
        }
        # PIN ACCESS
        # On the ECO database of the third whole run the router stopped in its third pass
        # with DRT-1231 (u_lookup.op[96]'s SE has no access point) on scan_enable_3, which no
        # repair had touched; a new hold buffer, hold16644, stands in the row above that flop
        # (runs/eco_fourth.rst). The nets of the pins named in such errors lose their wires
        # too, and the route runs again.
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $::route_output]
        if {[llength $pins] == 0 || $attempt >= $::route_attempts} {
            error "eco: detailed route stopped on attempt $attempt: $message"
        }
        foreach {line pin} $pins {
            set iterm [find_iterm $pin]
            utl::report "eco: $pin has no access point; net [[$iterm getNet] getName] routed again"
            clear_net_wire [$iterm getNet]
        }
    }
}

# The router names a pin as instance/terminal, with the instance's name as odb spells it.
proc find_iterm {pin} {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set terminal [string range $pin [expr {$slash + 1}] end]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] eq $name} {
            return [$inst findITerm $terminal]
        }
    }
    error "eco: no instance $name for the router's pin $pin"
}

# An ECO database that the repair sessions left unchanged is the routed one.
set unrouted [unrouted_nets]
utl::report "eco: [llength $unrouted] nets to route"
if {[llength $unrouted] == 0} {
    set violations [count_route_violations $reports/6_route_drc.rpt]
} else {
    # GLOBAL AND ECO ROUTE
    # Only the nets that the repair sessions changed are laid again. The first two passes
    # still visit the whole die, about half an hour each with 10 threads. The router stops
    # after ten passes: on the first ECO database its markers stayed at 124 from the 3rd to the
    # 17th pass and rose to 420 by the 20th, at up to 7 minutes a pass.
    set violations [route_cleared_nets $reports/6_eco_drc.rpt]

    # SECOND ROUND
    # A new buffer's pin can lie under a wire that the router keeps, since that net has no
    # guides, and the short stays (12 of 124 markers on the first ECO database). The wires of
    # every net in a short are cleared, and those nets are routed again.
    set shorted [short_nets $reports/6_eco_drc.rpt]
    if {[llength $shorted] > 0} {
        utl::report "eco: [llength $shorted] nets in shorts routed again: $shorted"
        foreach name $shorted {
            clear_net_wire [[ord::get_db_block] findNet $name]
        }
        set violations [route_cleared_nets $reports/6_eco_second_drc.rpt]
    }
}
save_stage 6_eco
read_routed_parasitics $build_dir/6_eco.spef
report_stage 6_eco 0 $violations
