# TAP CROSSINGS
# Every signal between the TAP and the core enters the first stage of a two-flop
# synchronizer. The paths are bounded to one core cycle, so bits that change together
# arrive within a cycle of each other, and have no hold check.
set sync_inputs [get_pins -hierarchical *sync*.meta*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to $sync_inputs
set_false_path -hold -from [get_clocks tck] -to $sync_inputs
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk*] -to $sync_inputs
set_false_path -hold -from [get_clocks clk*] -to $sync_inputs
