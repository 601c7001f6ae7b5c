set core_period 1250
set axi_clock_divided 1
source flow/stlb/sdc/clocks.sdc

# CASE ANALYSIS
# At-speed capture in test mode with the shift disabled. The gates follow their own enables.
set_case_analysis 1 [get_ports scan_mode]
# Capture cycles run with the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source flow/stlb/sdc/electrical.sdc
source flow/stlb/sdc/ports.sdc
source flow/stlb/sdc/crossings.sdc
