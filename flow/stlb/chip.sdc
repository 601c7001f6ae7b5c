# CHIP CONSTRAINTS FOR AN INSTANCE OF STLB
# A chip that times stlb with its timing models (stlb_MODE_CORNER_max.lib read with
# read_liberty -max, stlb_MODE_CORNER_min.lib with -min) sources this file after its own clocks,
# with stlb_instance set to the instance's name and stlb_mode to func, shift, capture or mbist.
# The reasons are in the integration notes, section "Timing models".

# TEST CONTROLS
# The model of each mode holds for the test controls that the block's sign-off held in it.
set stlb_case [dict get {
    func    {scan_mode 0 scan_en 0}
    shift   {scan_mode 1}
    capture {scan_mode 1 scan_en 0 rst_n 1}
    mbist   {scan_mode 0 scan_en 0}
} $stlb_mode]
dict for {stlb_port stlb_value} $stlb_case {
    set_case_analysis $stlb_value [get_pins $stlb_instance/$stlb_port]
}

# DERATES
# The models carry the block's derates on every path behind a port, so the chip's derates stay
# off their arcs.
set_timing_derate -cell_delay -early 1.0 [get_cells $stlb_instance]
set_timing_derate -cell_delay -late 1.0 [get_cells $stlb_instance]

# AXI PORTS
# The block launches its AXI outputs and captures its AXI inputs only on the clk edges on which
# its clk_axi rises, and the AXI master's clock rises on those same edges, so data at these
# ports has two clk cycles. The models' AXI arcs count that second cycle against clk. In scan
# shift the AXI gate is held open and the ports are timed in one clk cycle.
if {$stlb_mode ne "shift"} {
    set stlb_axi_inputs [get_pins $stlb_instance/axi_* -filter "direction == input"]
    set stlb_axi_outputs [get_pins $stlb_instance/axi_* -filter "direction == output"]
    set_multicycle_path -setup -end 2 -to $stlb_axi_inputs
    set_multicycle_path -hold -end 1 -to $stlb_axi_inputs
    set_multicycle_path -setup -start 2 -through $stlb_axi_outputs
    set_multicycle_path -hold -start 1 -through $stlb_axi_outputs
}
