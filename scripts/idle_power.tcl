foreach name {POWER_DESIGN POWER_VCD POWER_SCOPE POWER_TOP POWER_REPORT TT_LIBS} {
    if {![info exists ::env($name)]} {
        puts "idle_power: ERROR $name is not set"
        exit 2
    }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# TT VIEWS
foreach lib [concat $::env(TT_LIBS) [list $platform_dir/lib/NLDM/fakeram_256x128.lib]] {
    read_liberty $lib
}

# DESIGN
set design $::env(POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
    source $platform_dir/setRC.tcl
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_verilog $design
    link_design $::env(POWER_TOP)
}
create_clock -name clk -period 1250 [get_ports clk]

# PARASITICS
# The extracted SPEF beside the netlist or database is read when it is there.
set spef [file rootname $design].spef
if {[file exists $spef]} {
    read_spef $spef
    puts "PARASITICS extracted"
} elseif {[file extension $design] eq ".odb"} {
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
} else {
    puts "PARASITICS none"
}

# ACTIVITY AND POWER
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "ANNOTATION BEGIN"
report_activity_annotation
puts "ANNOTATION END"
report_power > $::env(POWER_REPORT)
