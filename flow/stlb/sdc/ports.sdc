source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
if {$axi_clock_divided} {
    set axi_arrival [at_mean_arrival clk_axi]
} else {
    set axi_arrival $core_arrival
}
set tap_arrival [at_mean_arrival tck]

# L1 TLB PORTS
set_input_delay {*}$core_arrival -max 500 [get_ports l1_* -filter "direction == input"]
set_input_delay {*}$core_arrival -min 0 [get_ports l1_* -filter "direction == input"]
set_output_delay {*}$core_arrival -max 500 [get_ports l1_* -filter "direction == output"]
set_output_delay {*}$core_arrival -min 0 [get_ports l1_* -filter "direction == output"]

# WALKER PORTS
set_input_delay {*}$core_arrival -max 625 [get_ports ptw_* -filter "direction == input"]
set_input_delay {*}$core_arrival -min 0 [get_ports ptw_* -filter "direction == input"]
set_output_delay {*}$core_arrival -max 625 [get_ports ptw_* -filter "direction == output"]
set_output_delay {*}$core_arrival -min 0 [get_ports ptw_* -filter "direction == output"]

# AXI PORTS
set_input_delay {*}$axi_arrival -max 1375 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$axi_arrival -min 0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$axi_arrival -max 1375 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$axi_arrival -min 0 [get_ports axi_* -filter "direction == output"]
# AXI RESET TO READIES AND VALIDS
# axi_aresetn forces the AXI readies and valids low with no register in between, and one AXI
# cycle cannot hold both port budgets, so the gate path gets 625 ps on top of them. Both port
# delays count from the same mean clock arrival, which cancels. A path delay bound keeps the
# input's reference latency at launch but drops the output's at capture (in shift, 374 ps
# against none), so the bound leaves clock latency out and adds the mean arrival back once.
if {$axi_clock_divided} {
    set axi_clock clk_axi
} else {
    set axi_clock clk
}
set axi_latency [mean_clock_arrival $axi_clock [expr {[info exists ::sdc_corner] ? $::sdc_corner : ""}]]
set_max_delay [expr {1375 + 625 + 1375 + $axi_latency}] -ignore_clock_latency \
    -from [get_ports axi_aresetn] -to [get_ports {axi_*ready axi_*valid} -filter "direction == output"]

# TAP PORTS
set_input_delay {*}$tap_arrival -max 20000 [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tap_arrival -min 0 [get_ports {tap_tms tap_tdi tap_trst_n}]
# TDO is launched on the falling edge and sampled by the tester on the next falling edge.
set_output_delay {*}$tap_arrival -clock_fall -max 20000 [get_ports tap_tdo]
set_output_delay {*}$tap_arrival -clock_fall -min 0 [get_ports tap_tdo]

# RESET, AXI PHASE AND SCAN PORTS
# The specification gives these ports no budget of their own, so they take the L1 ports'
# share of the core cycle.
set control_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_arrival -max $control_budget [get_ports {rst_n clk_axi_en scan_mode scan_en scan_in*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {rst_n clk_axi_en scan_mode scan_en scan_in*}]
set_output_delay {*}$core_arrival -max $control_budget [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
