set core_period 10000
set axi_clock_divided 0
source flow/stlb/sdc/clocks.sdc

# CASE ANALYSIS
# Scan shift. The test enable holds every clock gate open, the AXI gate too, so the AXI
# registers see every clk edge and clk_axi is not defined. scan_en is left free, so that its
# paths to every scan cell and clock gate are timed with its budget in the shift cycle.
set_case_analysis 1 [get_ports scan_mode]

source flow/stlb/sdc/electrical.sdc
source flow/stlb/sdc/ports.sdc
source flow/stlb/sdc/crossings.sdc
