# ROUTING AN ECO DATABASE
# The ECO route and its marker round lay only the nets without wires on the routed database.
# Clock nets keep their wires: the fourth whole run's marker round laid the clock roots again,
# and setup, hold and a port budget moved by up to 24 ps (runs/signoff_fourth.rst).

proc clear_net_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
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

# Global route with the layer adjustments of the global route stage, guides kept only on the
# nets without wires, then detailed route. A stop with DRT-1231 (a pin without access point)
# clears the nets of the pins it names and routes again, at most $::route_attempts times:
# the third whole build's ECO route stopped so once and then finished (runs/eco_fifth.rst).
# Returns the router's marker count.
proc route_cleared_nets {drc_report congestion_report} {
    for {set attempt 1} {1} {incr attempt} {
        set_layer_adjustments
        global_route -congestion_iterations 100 -congestion_report_file $congestion_report
        drop_routed_guides
        file delete -force $drc_report
        set command [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 \
            -droute_end_iter $::route_passes -verbose 1]
        if {![catch {tee -variable ::route_output $command} message]} {
            return [count_route_violations $drc_report]
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $::route_output]
        if {[llength $pins] == 0 || $attempt >= $::route_attempts} {
            error "eco: detailed route stopped on attempt $attempt: $message"
        }
        foreach {line pin} $pins {
            set net [[find_iterm $pin] getNet]
            # puts, since the logger reads braces in a message as its own fields.
            puts "eco: $pin has no access point; net [$net getName] routed again"
            clear_net_wire $net
        }
    }
}

# Every signal net that a marker of the router's report names ("net:NAME" in its sources).
# Supply and clock nets keep their wires; a marker without another net still counts.
proc marker_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "eco: the router's report $report names net $name, which the database does not have"
            }
            if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {[lsearch -exact $nets $name] >= 0} continue
            lappend nets $name
        }
    }
    return $nets
}
