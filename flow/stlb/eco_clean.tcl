source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/lib/parasitics.tcl
source flow/stlb/repair.tcl
load_backend $build_dir/6_eco.odb 1 0
set reports $build_dir/reports
file mkdir $reports

# A round costs about an hour with 14 threads: pin access, two passes over the whole die, then
# passes at the markers only, which stopped changing by the fourth pass in the ECO route. It
# stops before the stubborn-tiles pass, whose memory outgrew the machine in the ECO route.
set route_passes 3
set route_attempts 3
set clean_rounds 2

# MARKERS LEFT BY THE ECO ROUTE
# The ECO route gives guides only to the nets that the repairs changed, and the router does not
# lay a net without guides again. A marker between such a net and another then stays: on the
# third whole build's ECO database, 369 markers stayed from the 4th to the 10th pass, most of
# them spacing at the clock root nets (runs/eco_fifth.rst). A round clears every signal net that
# a marker names and routes them again with guides. Clock nets keep their wires, since the
# fourth whole run's round laid the clock roots again and moved timing by up to 24 ps. The ECO
# route's last report is the newest of its two (the second round's, when that ran), and is the
# detailed route's when the ECO changed nothing.
set report $reports/6_eco_drc.rpt
if {[file exists $reports/6_eco_second_drc.rpt]
        && [file mtime $reports/6_eco_second_drc.rpt] >= [file mtime $report]} {
    set report $reports/6_eco_second_drc.rpt
}
set violations [count_route_violations $report]
puts "eco_clean: $violations markers in $report"
for {set round 1} {$violations > 0 && $round <= $clean_rounds} {incr round} {
    set nets [marker_nets $report]
    if {[llength $nets] == 0} {
        puts "eco_clean: no signal or clock net in the markers of $report"
        break
    }
    puts "eco_clean: round $round clears [llength $nets] nets: $nets"
    foreach name $nets {
        clear_net_wire [[ord::get_db_block] findNet $name]
    }
    set report $reports/6_eco_clean_$round.rpt
    set violations [route_cleared_nets $report $reports/6_eco_clean_congestion.rpt]
    puts "eco_clean: round $round leaves $violations markers"
}
save_stage 6_eco_clean
read_routed_parasitics $build_dir/6_eco_clean.spef
constrain_backend
report_stage 6_eco_clean 0 $violations
