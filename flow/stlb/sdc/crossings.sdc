# TAP CROSSINGS
set sync_inputs [get_pins -hierarchical *sync*.meta*/D]

# Run requests from the TAP enter a two-flop synchronizer in the core. The path is bounded to
# one core cycle, so bits that change together arrive within a cycle of each other.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to $sync_inputs
# A synchronizer input has no hold check, because it is sampled at any phase.
set_false_path -hold -from [get_clocks tck] -to $sync_inputs

# The BIST status toggle from the core enters a two-flop synchronizer in the TAP, with the same bound.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk*] -to $sync_inputs
# A synchronizer input has no hold check, because it is sampled at any phase.
set_false_path -hold -from [get_clocks clk*] -to $sync_inputs

# The published status word is taken by the TAP two TCK edges after its toggle, and holds until the TAP
# answers, so it gets the same bound and no hold check.
set status_inputs [get_pins -hierarchical *u_tap.status_copy_q*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk*] -to $status_inputs
set_false_path -hold -from [get_clocks clk*] -to $status_inputs

# TAP RESET
# tap_trst_n is asynchronous, as IEEE 1149.1 has it. Its budget ends at the falling edge
# that clocks TDO, so its release to those flops is bounded by one TCK period instead.
set_max_delay 40000 -from [get_ports tap_trst_n] -fall_to [get_clocks tck]

# The BIST controller synchronizes tap_trst_n to publish its status again after a TAP reset. The
# reset is held for at least a TCK period, so the same bound applies there.
set_max_delay 40000 -from [get_ports tap_trst_n] -to [get_pins -hierarchical *u_tap_reset_sync.meta*/D]
