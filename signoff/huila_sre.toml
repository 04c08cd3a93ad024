include = "signoff/huila_sre.limits.toml"
design = "design.json"

[files]
synth = "build/huila_sre/1_synth.v"
odb = "build/huila_sre/final.odb"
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
