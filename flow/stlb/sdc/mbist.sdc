set core_period 1250
set axi_clock_divided 1
source flow/stlb/sdc/clocks.sdc

# CASE ANALYSIS
# Memory BIST runs with scan off.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# The BIST controller owns the array. Its flop drives QN, so QN = 0 is active_q = 1.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *u_mbist.active_q*] -filter "direction == output"]

source flow/stlb/sdc/electrical.sdc
source flow/stlb/sdc/ports.sdc
source flow/stlb/sdc/crossings.sdc
