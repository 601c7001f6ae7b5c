set lockup_master DLLx1_ASAP7_75t_L
set lockup_prefix scan_lockup_
set scan_port_buffer BUFx4f_ASAP7_75t_L

proc is_scan_flop {master} {
    return [regexp {^SDF[HL]x\d+_ASAP7_75t_} $master]
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# CLOCK BRANCHES
# A branch is named by the nearest clock gate above the pin, or by the clock port when the
# pin is ungated. The result is {port branch}.
proc clock_branch {iterm} {
    set net [$iterm getNet]
    set gate ""
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            error "scan: a clock path of [[$iterm getInst] getName] is unconnected"
        }
        set port [input_port $net]
        if {$port ne "NULL"} {
            set name [$port getName]
            return [list $name [expr {$gate eq "" ? $name : $gate}]]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: the clock of [[$iterm getInst] getName] passes through $master [$inst getName]"
        }
    }
    error "scan: no clock port above [[$iterm getInst] getName]"
}

# CHAIN ORDER
# Flops are taken in bands of the given height, west to east and east to west in turn.
proc placement_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $sorted {lindex $entry 2}]
}

# Branches follow each other from west to east by their mean x, and the order is cut into
# chains of equal length. The result is a list of chains, each a list of {inst branch}.
proc plan_scan_chains {chain_count band_um clock_port} {
    set block [ord::get_db_block]
    set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
    set branches [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop [[$inst getMaster] getName]]} continue
        lassign [clock_branch [$inst findITerm CLK]] port branch
        if {$port ne $clock_port} {
            error "scan: [$inst getName] is clocked from $port"
        }
        dict lappend branches $branch $inst
    }

    set ranked {}
    dict for {branch insts} $branches {
        set sum 0.0
        foreach inst $insts {
            set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
        }
        lappend ranked [list [expr {$sum / [llength $insts]}] $branch]
        utl::report "scan: branch $branch, [llength $insts] flops"
    }
    set order {}
    foreach entry [lsort -real -index 0 $ranked] {
        set branch [lindex $entry 1]
        foreach inst [placement_order [dict get $branches $branch] $band] {
            lappend order [list $inst $branch]
        }
    }

    set total [llength $order]
    if {$total < $chain_count} {
        error "scan: $total scan flops for $chain_count chains"
    }
    set base [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$base + ($chain < $extra)}]
        lappend chains [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $chains
}

# CONNECTIONS
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc port_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc create_port_buffer {name bterm} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
    place_near $buffer {*}[port_centre $bterm]
    return $buffer
}

# A scan input that drives nothing gets a buffer of its own at the pin.
proc scan_in_net {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {[llength [$net getITerms]] > 0} {
        error "scan: scan_in\[$index\] already drives [llength [$net getITerms]] pins"
    }
    set buffer [create_port_buffer scan_in_buffer_$index $port]
    [$buffer findITerm A] connect $net
    set head [odb::dbNet_create $block scan_head_$index]
    [$buffer findITerm Y] connect $head
    return $head
}

proc remove_unloaded_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} return
    set tie [[lindex $iterms 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} return
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

# The RTL ties scan_out low, and synthesis may join all tied outputs on one net. The port
# leaves that net and gets a net and a buffer of its own, driven by the chain's last flop.
proc drive_scan_out {index net} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    set driver [net_driver $old]
    set source $driver
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set source [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
        error "scan: scan_out\[$index\] is not tied off"
    }

    $port disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        if {$driver ne $source} {
            set buffer [$driver getInst]
            set input [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            remove_unloaded_tie $input
        } else {
            remove_unloaded_tie $old
        }
    }
    set name [$port getName]
    set existing [$block findNet $name]
    if {$existing ne "NULL"} {
        $existing rename ${name}_tied
    }
    set port_net [odb::dbNet_create $block $name]
    $port connect $port_net
    set buffer [create_port_buffer scan_out_buffer_$index $port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}

# The latch is clocked by the launching flop's clock and is open while it is low, so the
# next branch captures the bit half a cycle later whatever the skew between the branches.
proc insert_lockup {launch net name} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] $name]
    place_near $latch {*}[$launch getLocation]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set out [odb::dbNet_create $block $name]
    [$latch findITerm Q] connect $out
    return $out
}

proc connect_scan_chain {index chain} {
    set net [scan_in_net $index]
    set previous ""
    set previous_branch ""
    set lockups 0
    foreach entry $chain {
        lassign $entry inst branch
        if {$previous ne "" && $branch ne $previous_branch} {
            set net [insert_lockup $previous $net $::lockup_prefix${index}_$lockups]
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "scan: [$inst getName] is stitched already"
        }
        $scan_input connect $net
        set net [output_net $inst QN]
        set previous $inst
        set previous_branch $branch
    }
    drive_scan_out $index $net
    return $lockups
}

# CHECKS
# The next element of a chain, reached from a net through buffers and inverters: {kind object parity}.
proc scan_successor {net end} {
    set found {}
    set visited {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
        dict set visited [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $end} {
                lappend found [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $master] && $pin eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[string match $::lockup_prefix* [$inst getName]] && $pin eq "D"} {
                lappend found [list latch $inst $parity]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $parity]
            } elseif {[regexp {^INV} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
            }
        }
    }
    if {[llength $found] != 1} {
        set names [lmap item $found {[lindex $item 1] getName}]
        error "scan: [$net getName] leads to [llength $found] chain elements, not one: $names"
    }
    return [lindex $found 0]
}

# Follows chain i from scan_in to scan_out. Each element is {kind inst inversions}, where
# inversions counts the inverting stages between scan_in and the element's data input.
proc trace_scan_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set end "scan_out\[$index\]"
    set inversions 0
    set elements {}
    while {1} {
        lassign [scan_successor $net $end] kind object parity
        set inversions [expr {$inversions + $parity}]
        if {$kind eq "port"} {
            return [list $elements $inversions]
        }
        lappend elements [list $kind $object $inversions]
        if {[llength $elements] > 100000} {
            error "scan: chain $index does not end"
        }
        if {$kind eq "flop"} {
            set net [[$object findITerm QN] getNet]
            incr inversions
        } else {
            set net [[$object findITerm Q] getNet]
        }
    }
}

proc reaches_port {net port} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        set source [input_port $net]
        if {$source ne "NULL"} {
            return [expr {[$source getName] eq $port}]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Traces every chain and holds it to the scan targets. Returns {index {elements inversions}}.
proc check_scan_chains {chain_count enable_port exclude} {
    set block [ord::get_db_block]
    set traces [dict create]
    set position [dict create]
    set lengths {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set trace [trace_scan_chain $index]
        dict set traces $index $trace
        set flops 0
        foreach element [lindex $trace 0] {
            lassign $element kind inst
            if {$kind ne "flop"} continue
            set name [$inst getName]
            if {[dict exists $position $name]} {
                error "scan: $name is in chains [dict get $position $name] and $index"
            }
            dict set position $name $index
            incr flops
        }
        lappend lengths $flops
    }

    set enabled [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {![dict exists $position $name]} {
            error "scan: $name is on no chain"
        }
        foreach pattern [concat $exclude {*sync*}] {
            if {[string match $pattern $name]} {
                error "scan: $name must not be scanned"
            }
        }
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL"} {
            error "scan: SE of $name is unconnected"
        }
        if {![dict exists $enabled [$net getId]]} {
            dict set enabled [$net getId] [reaches_port $net $enable_port]
        }
        if {![dict get $enabled [$net getId]]} {
            error "scan: SE of $name is not driven from $enable_port"
        }
    }

    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > 1} {
        error "scan: chain lengths run from $shortest to $longest"
    }
    utl::report "scan: [dict size $position] flops in $chain_count chains of $shortest to $longest"
    return $traces
}

# REPORTS
# Instance names as the netlist spells them, without the database's escapes.
proc netlist_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc chain_summary {trace} {
    lassign $trace elements inversions
    set flops {}
    set lockups 0
    foreach element $elements {
        if {[lindex $element 0] eq "flop"} {
            lappend flops [netlist_name [lindex $element 1]]
        } else {
            incr lockups
        }
    }
    return [list [llength $flops] $lockups [expr {$inversions % 2 ? "inverted" : "true"}] [lindex $flops 0] [lindex $flops end]]
}

proc write_scan_chains {file traces generator} {
    set channel [open $file w]
    puts $channel "# Generated by $generator. Read by the scan shift simulation and the test note."
    puts $channel "# chain INDEX FLOPS LOCKUPS POLARITY, where POLARITY gives scan_out against scan_in after FLOPS shifts"
    puts $channel "# INDEX POSITION flop|lockup INSTANCE INVERSIONS, with INVERSIONS counted from scan_in to the data input"
    puts $channel "# modulo 2, and INSTANCE as the netlist names it"
    dict for {index trace} $traces {
        lassign [chain_summary $trace] flops lockups polarity
        puts $channel "chain $index $flops $lockups $polarity"
        set position 0
        foreach element [lindex $trace 0] {
            lassign $element kind inst inversions
            puts $channel "$index $position [expr {$kind eq "flop" ? "flop" : "lockup"}] [netlist_name $inst] [expr {$inversions % 2}]"
            incr position
        }
    }
    close $channel
}

# Chain, position, kind and instance of every element in a chain file.
proc chain_order {file} {
    set channel [open $file]
    set order {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\d+ \d+ \S+ \S+)} $line -> element]} {
            lappend order $element
        }
    }
    close $channel
    if {![llength $order]} {
        error "scan: no chain elements in $file"
    }
    return $order
}

proc write_test_note {file traces generator} {
    set channel [open $file w]
    puts $channel ".. Generated by $generator from the stitched database."
    puts $channel ""
    puts $channel "Arlberg-STLB test note"
    puts $channel "======================"
    puts $channel ""
    puts $channel "Every flip-flop of the core and AXI domains is a scan flop (SDFH). The TAP and the"
    puts $channel "reset and crossing synchronizers are not scanned. The chains shift on the rising edge of"
    puts $channel "``clk`` at 100 MHz with ``scan_mode`` and ``scan_en`` high, and ``scan_in\[i\]`` feeds"
    puts $channel "chain i, which ends at ``scan_out\[i\]``. A lockup latch (DLLx1, open while its clock is"
    puts $channel "low) sits wherever a chain passes from one clock branch to another, and adds no shift"
    puts $channel "cycle."
    puts $channel ""
    puts $channel "The scan flops have only an inverted output, so every flop inverts the data that it"
    puts $channel "passes on. A bit shifted in at ``scan_in\[i\]`` is stored by the flop at position k"
    puts $channel "inverted once for each inverting stage before it, and leaves at ``scan_out\[i\]``"
    puts $channel "inverted when the polarity below is inverted. The chain order, with these counts for"
    puts $channel "every flop, is in ``scan_chains.txt`` beside this note."
    puts $channel ""
    puts $channel "Chains"
    puts $channel "------"
    puts $channel ""
    puts $channel ".. list-table::"
    puts $channel "   :header-rows: 1"
    puts $channel ""
    foreach heading {chain flops "lockup latches" polarity "first flop" "last flop"} {
        puts $channel "   [expr {$heading eq "chain" ? "*" : " "}] - $heading"
    }
    dict for {index trace} $traces {
        lassign [chain_summary $trace] flops lockups polarity first last
        set cells [list $index $flops $lockups $polarity "``$first``" "``$last``"]
        puts $channel "   * - [lindex $cells 0]"
        foreach cell [lrange $cells 1 end] {
            puts $channel "     - $cell"
        }
    }
    puts $channel ""
    puts $channel "TAP instructions"
    puts $channel "----------------"
    puts $channel ""
    puts $channel "The TAP follows IEEE 1149.1 with a 4-bit instruction register."
    puts $channel ""
    puts $channel ".. list-table::"
    puts $channel "   :header-rows: 1"
    puts $channel ""
    puts $channel "   * - code"
    puts $channel "     - instruction"
    puts $channel "     - data register"
    foreach {code name register} {
        0b0001 IDCODE "32 bits, 0x1571_B001"
        0b1000 MBIST_CTRL "1 bit: run"
        0b1001 MBIST_STATUS "11 bits: \[0\] done, \[1\] pass, \[9:2\] per-way fail, \[10\] running"
        0b1111 BYPASS "1 bit, also selected by every other code"
    } {
        puts $channel "   * - $code"
        puts $channel "     - $name"
        puts $channel "     - $register"
    }
    close $channel
}
