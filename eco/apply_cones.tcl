source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/parasitics.tcl

# The released database is read from its own build folder; everything is written below the
# ECO's (FLOW_BUILD).
set start_db $::env(ECO_START)
set edits_file $::env(ECO_EDITS)
set prefix $::env(ECO_PREFIX)
set reports $build_dir/reports
file mkdir $reports
load_backend $start_db 1 0
set block [ord::get_db_block]
set db [ord::get_db]

# FILL
# The fill goes and the final stage places it again, so new cells find room next to their
# loads without moving a cell of the released layout.
remove_fillers
start_edits

proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            incr loads
        }
    }
    return $loads
}

# Logic cells without a load, counted before and after the edit
proc unloaded_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
        set loaded 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            if {[$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
                set loaded 1
            }
        }
        if {$outputs > 0 && !$loaded} {
            lappend found [$inst getName]
        }
    }
    return $found
}
set unloaded_before [unloaded_cells]

# NAMES
# Synthesis names with brackets are stored escaped in the database.
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block ${::prefix}_net_[dict size $::new_nets]]
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}

# A reference is a new net of the cone, or the net on a pin of the released design: the first of
# the synthesis candidates that the layout still has.
proc reference_net {reference} {
    set kind [lindex $reference 0]
    switch -- $kind {
        new {
            return [new_net [lindex $reference 1]]
        }
        frozen {
            foreach candidate [lrange $reference 1 end] {
                lassign $candidate name pin
                if {$name eq "port"} {
                    set bterm [$::block findBTerm $pin]
                    if {$bterm ne "NULL"} {
                        return [$bterm getNet]
                    }
                    continue
                }
                set inst [find_instance $name]
                if {$inst eq "NULL"} continue
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
                return [$iterm getNet]
            }
            error "eco: no candidate of $reference is in the database"
        }
        default {
            error "eco: reference $reference is not supported"
        }
    }
}

# EDITS
set new_nets [dict create]
set new_cells {}
set channel [open $edits_file]
set lines [split [read $channel] \n]
close $channel
set cell_lines {}
set connect_lines {}
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        cell {lappend cell_lines $line}
        connect {lappend connect_lines $line}
        default {error "eco: unknown edit: $line"}
    }
}

set count 0
foreach line $cell_lines {
    lassign $line - synth_name master_name inputs outputs
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_cell_$count]
    incr count
    foreach item $outputs {
        lassign $item pin net_name
        [$inst findITerm $pin] connect [new_net $net_name]
    }
    foreach item $inputs {
        lassign $item pin reference
        [$inst findITerm $pin] connect [reference_net $reference]
    }
    lappend new_cells $inst
}
utl::report "eco: $count cells added"

# Each changed register input leaves its old net, whose driver cone may then be dead.
set old_nets {}
foreach line $connect_lines {
    lassign $line - register pin reference
    set inst [find_instance $register]
    if {$inst eq "NULL"} {
        error "eco: register $register is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
    if {$old ne "NULL"} {
        lappend old_nets $old
    }
}
utl::report "eco: [llength $connect_lines] register inputs connected to the new cones"

# DEAD LOGIC
# A logic cell none of whose outputs has a load is removed, and then its inputs' drivers are
# looked at in turn. Registers, macros, taps and ports stay.

# Nets are queued by name, since a net can be met twice and is gone once destroyed.
set removed {}
set queue {}
foreach net $old_nets {
    lappend queue [$net getName]
}
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loads_of $net] > 0} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
            set live 1
        }
    }
    if {$live} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs [$pin_net getName]
        } else {
            lappend inputs [$pin_net getName]
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach name $outputs {
        set pin_net [$block findNet $name]
        if {$pin_net ne "NULL"} {
            odb::dbNet_destroy $pin_net
        }
    }
    lappend queue {*}$inputs
}
utl::report "eco: [llength $removed] dead cells removed"
set unloaded [unloaded_cells]
if {[llength $unloaded] != [llength $unloaded_before]} {
    error "eco: [llength $unloaded] logic cells without a load after the edit, [llength $unloaded_before] before: [lrange $unloaded 0 9]"
}

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, new cells' pins included after the
# first pass, and legalization then moves only new cells. Pins, not cell centres, keep a way's
# cone in its channel: a macro's centre lies behind its back edge.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set points 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
                lassign [pin_centre $other] x y
                incr sum_x $x
                incr sum_y $y
                incr points
            }
        }
        if {$points == 0} continue
        $inst setLocation [expr {$sum_x / $points}] [expr {$sum_y / $points}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $new_cells]} {
    error "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}
finish_edits

# RECORD
set channel [open $reports/eco_edit.txt w]
puts $channel "added [llength $new_cells]"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $channel [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $channel "removed [llength $removed]"
foreach item $removed {
    puts $channel "  $item"
}
close $channel
save_stage 6_route
