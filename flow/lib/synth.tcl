yosys -import
source flow/stlb/setup.tcl
set reports $build_dir/reports
file mkdir $reports

# READ
foreach lib [concat $slow_libs [list $macro_lib]] {
    read_liberty -lib $lib
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# KEPT REGISTERS
# Registers that share their inputs across instances are merged by flat synthesis into one
# flop, which then drives every instance from wherever it is placed. The registers named in
# keep_registers stay one per instance.
yosys proc
flatten
foreach pattern $keep_registers {
    select -assert-min 2 w:$pattern %ci1:+\[Q\] w:$pattern %d
    setattr -set keep 1 w:$pattern %ci1:+\[Q\] w:$pattern %d
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Registers keep their RTL names, so equivalence can pair them.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLOPS
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC MAPPING
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $small_buffer 0]"
puts $channel "set_load $abc_load_ff"
close $channel

# Map for delay and recover area only off the critical paths. Adders reach ABC as plain
# logic after the Kogge-Stone carry map, so no full-adder cells are used.
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
    {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$small_buffer
check -assert -mapped

# REPORTS
set stat_args {}
foreach lib [concat $slow_libs [list $macro_lib]] {
    lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
