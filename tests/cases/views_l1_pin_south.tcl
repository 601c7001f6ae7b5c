# Views whose abstract has l1_req_valid moved from the west edge to the south edge, on M5.
lassign $argv good_dir case_dir
file delete -force $case_dir
file mkdir $case_dir
foreach path [glob -directory $good_dir *] {
    if {[file tail $path] ne "stlb.lef"} {
        file link -symbolic $case_dir/[file tail $path] [file normalize $path]
    }
}

set channel [open $good_dir/stlb.lef]
set lef [read $channel]
close $channel
set moved [regsub {(PIN l1_req_valid\n.*?LAYER )M4( ;\s*RECT) +[0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+ ;} $lef \
    {\1M5\2 100.008 0 100.032 0.084 ;} lef]
if {!$moved} {
    puts "views_l1_pin_south: no M4 pin l1_req_valid in $good_dir/stlb.lef"
    exit 1
}
set channel [open $case_dir/stlb.lef w]
puts -nonewline $channel $lef
close $channel
