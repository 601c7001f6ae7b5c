source flow/stlb/setup.tcl
source flow/lib/flow.tcl
set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$sdc_dir/$mode.sdc"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set failures 0

proc check {condition what} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $::mode $what"
    } else {
        puts "FAIL $::mode $what"
        incr ::failures
    }
}

# A register whose clock stops at a clock gate with ENA or SE held at 1. OpenSTA passes no
# rising edge through such a gate, though the gate is open, so it reports the register and
# what it feeds as unconstrained. signoff times them.
proc behind_held_gate {inst} {
    if {[dict exists $::held $inst]} {
        return [dict get $::held $inst]
    }
    set result 0
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver "NULL"
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            foreach pin {ENA SE} {
                set sta_pin [sta::find_pin "[$driver getName]/$pin"]
                if {$sta_pin ne "NULL" && [sta::pin_sim_logic_value $sta_pin] eq "1"} {
                    set result 1
                }
            }
            if {$result} break
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            break
        }
    }
    dict set ::held $inst $result
    return $result
}

# check_setup prints flat names with their brackets bare, the database keeps them escaped.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc open_scan_input {name} {
    if {![regexp {^(.*)/SI$} $name -> inst_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst [escaped $inst_name]]
    return [expr {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"}]
}

proc explained {name} {
    if {[string first / $name] < 0} {
        set endpoint [get_ports -quiet $name]
    } else {
        regexp {^(.*)/([^/]*)$} $name -> inst_name pin_name
        set endpoint [sta::find_pin "[escaped $inst_name]/$pin_name"]
        if {$endpoint eq "NULL"} {
            return 0
        }
        set inst [sta::sta_to_db_inst [$endpoint instance]]
        if {$inst ne "NULL" && [behind_held_gate $inst]} {
            return 1
        }
    }
    if {$endpoint eq ""} {
        return 0
    }
    set startpoints [get_fanin -to $endpoint -startpoints_only -flat]
    if {[llength $startpoints] == 0} {
        return 0
    }
    foreach start $startpoints {
        set start_inst [sta::sta_to_db_inst [$start instance]]
        if {$start_inst eq "NULL" || ![behind_held_gate $start_inst]} {
            return 0
        }
    }
    return 1
}

read_libraries
read_db $database
set held [dict create]

# NAMES THAT MATCH NOTHING
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc} message]
set sdc_output [utl::teeStringEnd]
check {!$read_failed} "$sdc reads without error $message"
set warnings [lsearch -all -inline -regexp [split $sdc_output "\n"] {WARNING|Warning|ERROR}]
check {[llength $warnings] == 0} "every name in $sdc matches ([llength $warnings] warnings: [lrange $warnings 0 2])"

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose
set setup_output [utl::teeStringEnd]
set section ""
set items {}
foreach line [split $setup_output "\n"] {
    if {[regexp {^Warning: (.*)} $line -> section]} continue
    if {[regexp {^\s+(\S+)} $line -> name] && $section ne ""} {
        dict lappend items $section $name
    }
}
set unexplained 0
set open_scan_inputs 0
dict for {section names} $items {
    set excused 0
    set others {}
    foreach name $names {
        if {![regexp {unconstrained endpoints|unclocked} $section]} {
            lappend others $name
        } elseif {[open_scan_input $name]} {
            incr open_scan_inputs
        } elseif {[explained $name]} {
            incr excused
        } else {
            lappend others $name
        }
    }
    incr unexplained [llength $others]
    puts "INFO $mode $section: $excused behind clock gates held open (timed by signoff), [llength $others] other"
    if {[llength $others] > 0} {
        puts "INFO $mode first: [lrange $others 0 4]"
    }
}
check {$unexplained == 0} "check_setup clean apart from registers behind gates held open ($unexplained other items)"
if {$open_scan_inputs > 0} {
    puts "OPEN $mode $open_scan_inputs scan inputs are open until the chains are stitched"
}

if {$failures > 0} {
    puts "check_modes: FAIL $mode ($failures)"
    exit 1
}
if {$open_scan_inputs > 0} {
    puts "check_modes: OPEN $mode (scan inputs open, nothing failed)"
} else {
    puts "check_modes: PASS $mode"
}
exit 0
