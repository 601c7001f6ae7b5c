set spread_limit_pct 1.0
set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "build/stlb/6_final.odb"}]

proc give_up {message} {
    puts "check_chains: ERROR $message"
    exit 2
}

# Cells a chain may pass through, with their input and output pins.
proc pass_pins {master} {
    switch -regexp -- $master {
        {^(BUF|HB)} { return {A Y} }
        {^INV} { return {A Y} }
        {^DLL} { return {D Q} }
    }
    return {}
}

# Scan flops and the scan output reached from a net through buffers, inverters and lockup latches.
proc next_stops {net} {
    set stops {}
    set frontier [list [list $net {}]]
    set seen [dict create]
    while {[llength $frontier] > 0} {
        lassign [lindex $frontier end] net latches
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                lappend stops [list out [$bterm getName] $latches]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
                lappend stops [list flop $inst $latches]
                continue
            }
            set pins [pass_pins $master]
            if {$pins eq {} || $pin ne [lindex $pins 0]} continue
            set output [$inst findITerm [lindex $pins 1]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set next_latches $latches
            if {[string match DLL* $master]} {
                lappend next_latches $inst
            }
            lappend frontier [list [$output getNet] $next_latches]
        }
    }
    return $stops
}

# The clock port and the clock gate nearest the root that a clock pin is fed from.
proc clock_branch {iterm} {
    set gate ungated
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list unclocked $gate]
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [list [[lindex $ports 0] getName] $gate]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list undriven $gate]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "driven by $master" $gate]
        }
    }
    return [list "too deep" $gate]
}

# READ
source [file join [file dirname [info script]] read_design.tcl]
set block [read_design $input stlb]

# TRACE
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0} {
    give_up "no scan_in ports"
}

set lengths {}
set crossings 0
set missing_lockups {}
set chained [dict create]
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous {}
    set where "scan_in\[$chain\]"
    set length 0
    while {1} {
        if {$net eq "NULL"} {
            lappend broken "chain $chain is open after $where"
            break
        }
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            lappend broken "chain $chain has [llength $stops] successors after $where"
            break
        }
        lassign [lindex $stops 0] kind target latches
        if {$kind eq "out"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends at $target"
            }
            break
        }
        if {[dict exists $chained [$target getId]]} {
            lappend broken "chain $chain meets [$target getName] twice or shares it"
            break
        }
        dict set chained [$target getId] $chain
        incr length

        # Crossings
        if {$previous ne {}} {
            set from [clock_branch [$previous findITerm CLK]]
            set to [clock_branch [$target findITerm CLK]]
            if {$from ne $to} {
                incr crossings
                if {[llength $latches] == 0} {
                    lappend missing_lockups "[$previous getName] ($from) to [$target getName] ($to)"
                }
            }
        }
        set previous $target
        set where [$target getName]
        set net [[$target findITerm QN] getNet]
    }
    lappend lengths $length
}

set unchained 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getId]]} {
        incr unchained
    }
}

# VERDICT
foreach line $broken {
    puts "check_chains: $line"
}
foreach line [lrange $missing_lockups 0 19] {
    puts "check_chains: no lockup latch from $line"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0} {
    set spread 100.0
} else {
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
}
set passed [expr {[llength $broken] == 0 && [llength $missing_lockups] == 0 && $unchained == 0 \
    && $spread <= $spread_limit_pct}]
set summary "%s %d chains of %d to %d flops (spread %.2f%%, limit %.0f%%), %d crossings, %d without lockup latch,"
puts [format "check_chains: $summary %d scan flops on no chain, in %s" \
    [expr {$passed ? "PASS" : "FAIL"}] $chains $shortest $longest $spread $spread_limit_pct $crossings \
    [llength $missing_lockups] $unchained $input]
puts [format "FIGURE chain_length_spread_pct %.2f" $spread]
puts "FIGURE chain_crossings_without_lockup [llength $missing_lockups]"
exit [expr {$passed ? 0 : 1}]
