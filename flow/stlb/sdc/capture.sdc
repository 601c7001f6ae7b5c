set core_period 1250
set axi_clock_divided 1
source flow/stlb/sdc/clocks.sdc

# CASE ANALYSIS
# At-speed capture. The gates follow their functional enables.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source flow/stlb/sdc/electrical.sdc
source flow/stlb/sdc/ports.sdc
source flow/stlb/sdc/crossings.sdc
