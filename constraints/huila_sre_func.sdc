# huila_sre functional mode

set clock_period 1250

# Functional mode holds scan and memory test off
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the SRAMs on their functional inputs
set_case_analysis 0 [get_ports mbist_mode]

source constraints/huila_sre_common.sdc
