# TAP CROSSINGS
set sync_inputs [get_pins -hierarchical *sync*.meta*/D]

# Run requests from the TAP enter a two-flop synchronizer in the core. The path is bounded to
# one core cycle, so bits that change together arrive within a cycle of each other.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to $sync_inputs
# A synchronizer input has no hold check, because it is sampled at any phase.
set_false_path -hold -from [get_clocks tck] -to $sync_inputs

# BIST status from the core enters a two-flop synchronizer in the TAP, with the same bound.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk*] -to $sync_inputs
# A synchronizer input has no hold check, because it is sampled at any phase.
set_false_path -hold -from [get_clocks clk*] -to $sync_inputs

# TAP RESET
# tap_trst_n is asynchronous, as IEEE 1149.1 has it. Its budget ends at the falling edge
# that clocks TDO, so its release to those flops is bounded by one TCK period instead.
set_max_delay 40000 -from [get_ports tap_trst_n] -fall_to [get_clocks tck]
