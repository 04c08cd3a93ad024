# huila_sre implementation constraints

# The flow times every mode at once: scan_en and mbist_mode stay free, so
# shift and memory-test paths get the same setup and hold repair as functional
# ones. The period is the functional one, which covers the slower shift clock.
set clock_period 1250
source constraints/huila_sre_common.sdc
