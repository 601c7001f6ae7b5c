# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]

# AXI CLOCK
# The AXI gate opens on every second core cycle, so clk_axi keeps the core edges 1, 2 and 5.
if {$axi_clock_divided} {
    set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
    create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
        [get_pins -of_objects $axi_gate -filter "direction == output"]
}

# TAP CLOCK
create_clock -name tck -period 40000 [get_ports tap_tck]

# ALL CLOCKS
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its arcs carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
