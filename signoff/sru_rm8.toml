include = "signoff/sru_rm8.limits.toml"
design = "designs/sru_rm8.json"
patience = 3

[files]
synth = "build/sru_rm8/synth.v"
def = "build/sru_rm8/final.def"
gds = "build/sru_rm8/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sru_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
