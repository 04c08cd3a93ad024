# huila_sre memory test mode

set clock_period 1250

# Memory test runs with scan off
set_case_analysis 0 [get_ports scan_en]
# Memory test mode steers every SRAM input to its BIST controller
set_case_analysis 1 [get_ports mbist_mode]

source constraints/huila_sre_common.sdc
