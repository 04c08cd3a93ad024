include = "signoff/huila_sre.limits.toml"
design = "build/eco/design.json"

# Release 1.2: the functional ECO on release 1.1's routed database. make
# eco-src writes the patched sources and their design description under
# build/eco.
[vars]
database = "final"

[files]
synth = "build/eco/1_synth.v"
odb = "build/huila_sre_eco/$database.odb"
gds = "build/huila_sre_eco/final.gds"

# Release 1.1's routed database before fill, as make rebuilds it
[frozen]
start = "build/huila_sre/5_3_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_106477_", "_106478_", "_106481_", "_106482_", "_106483_", "_106485_", "_106486_", 
  "_106487_", "_106489_", "_106490_", "_106491_", "_106493_", "_106494_", "_106495_", 
  "_106497_", "_106498_", "_106499_", "_106502_", "_106505_", "_106508_", "_106510_", 
  "_111435_", "_111438_", "_111440_", "_111442_", "_111443_", "_111444_", "_111446_", 
  "_111447_", "_111448_", "_111449_", "_111450_", "_111451_", "_111452_", "_111453_", 
  "_111455_", "_111457_", "_111458_", "_111459_", "_111460_", "_111462_", "_111463_", 
  "_111464_", "_111472_", "_111473_", "_111477_", "_111478_", "_111502_", "_111503_", 
  "_111504_", "_111505_", "_111513_", "_111517_", "_111578_", "_111863_", "_121425_", 
  "_121426_", "_124619_", "_124620_", "_124674_", "_124683_", "_124685_", "_124686_", 
  "_124764_", "_124766_", "_124962_", "_124964_", "place6508", "place6726", "place6727", 
  "place6728"
]
reason = "the listed cells computed the old next state of the bad-bank and bad-packet counters and the start of the memory test controllers, with four placement repair buffers (place*) on those start nets; they drive nothing once the changed registers take the patched logic, so the ECO removes them"

# SRAMs of the kit, with behavioural models of the project's own
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/huila_sre_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/huila_sre_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huila_sre_shift.sdc"]

[power]
workload = "test=workload"

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low; the flow swaps in scan flip-flops and stitches the chains after global placement"

# ECO size: about 18 counters at six to eight cells each, plus repair
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
