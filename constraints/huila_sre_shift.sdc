# huila_sre scan shift mode

set clock_period 10000

# Shift mode selects the scan input of every flip-flop and opens the clock gates
set_case_analysis 1 [get_ports scan_en]
# Shift mode keeps the SRAMs on their functional inputs
set_case_analysis 0 [get_ports mbist_mode]

source constraints/huila_sre_common.sdc
