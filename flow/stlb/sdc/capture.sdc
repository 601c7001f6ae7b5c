set core_period 1250
set axi_clock_divided 1
source flow/stlb/sdc/clocks.sdc

# CASE ANALYSIS
# At-speed capture in test mode with the shift disabled. The gates follow their own enables.
set_case_analysis 1 [get_ports scan_mode]
# Capture cycles run with the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# The tester holds rst_n high through the capture cycles. In test mode the reset bypasses its
# synchronizer and reaches the synchronous reset of every register, a path the functional
# mode does not have and at-speed patterns do not use, so it is left untimed here.
set_case_analysis 1 [get_ports rst_n]

source flow/stlb/sdc/electrical.sdc
source flow/stlb/sdc/ports.sdc
source flow/stlb/sdc/crossings.sdc
