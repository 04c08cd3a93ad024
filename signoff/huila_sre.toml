include = "signoff/huila_sre.limits.toml"
design = "design.json"

# The database judged; -D database=5_1_global_route reads an earlier stage
[vars]
database = "final"

[files]
synth = "build/huila_sre/1_synth.v"
odb = "build/huila_sre/$database.odb"
gds = "build/huila_sre/final.gds"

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
