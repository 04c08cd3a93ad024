# huila_sre implementation constraints

# The flow times every mode at once: scan_en and mbist_mode stay free, so
# shift and memory-test paths get the same setup and hold repair as functional
# ones. The period is the functional one, which covers the slower shift clock.
set clock_period 1250
source constraints/huila_sre_common.sdc

# Scan enable changes only in shift mode, whose clock is eight functional
# periods long, and is held low in the other modes. The flow times its paths
# over those eight periods so that repair spends nothing on them; the shift
# mode's own constraints time them at sign-off.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
