# Pairs of ports joined through logic alone, as {input output}: a walk of the timing graph from
# each input along wires and combinational arcs that case analysis leaves enabled, stopping at
# registers, latches and macros. Shared by the timing model writer and its comparison, which
# checks that every output reached by a path from an input has a pair.
proc port_pairs {inputs outputs} {
    set pairs {}
    foreach input $inputs {
        set start [lindex [[sta::find_pin $input] vertices] 0]
        set seen [dict create $start 1]
        set queue [list $start]
        while {[llength $queue]} {
            set queue [lassign $queue vertex]
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ni {wire combinational} || [$edge is_disabled_constant]} continue
                set pin [$edge to_pin]
                if {[$pin is_top_level_port]} {
                    set name [get_full_name $pin]
                    if {$name in $outputs && [list $input $name] ni $pairs} {
                        lappend pairs [list $input $name]
                    }
                }
                set next [$edge to]
                if {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
            $edges finish
        }
    }
    return $pairs
}
