include = "signoff/ips.limits.toml"
name = "ips-spare-fix"
design = "design.json"
patience = 4

[files]
synth = "build/ips/1_synth.v"
def = "build/ips_fix/6_final.def"
gds = "build/ips_fix/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[frozen]
start = "build/ips/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
