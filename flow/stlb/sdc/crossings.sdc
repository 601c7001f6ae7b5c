# TAP CROSSINGS
# Every signal between the TAP and the core enters the first stage of a two-flop
# synchronizer. The paths are bounded to one core cycle, so bits that change together
# arrive within a cycle of each other, and have no hold check.
set sync_inputs [get_pins -hierarchical *sync*.meta*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to $sync_inputs
set_false_path -hold -from [get_clocks tck] -to $sync_inputs
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk*] -to $sync_inputs
set_false_path -hold -from [get_clocks clk*] -to $sync_inputs

# TAP RESET
# tap_trst_n is asynchronous, as IEEE 1149.1 has it. Its budget ends at the falling edge
# that clocks TDO, so its release to those flops is bounded by one TCK period instead.
set_max_delay 40000 -from [get_ports tap_trst_n] -fall_to [get_clocks tck]
