include = "signoff/tributary.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/tributary.v"
odb = "build/flow/6_final/tributary.odb"
gds = "build/flow/6_final/tributary.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]

[power]
workload = "test=workload"
