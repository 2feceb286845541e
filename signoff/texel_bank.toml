include = ["signoff/texel_bank.limits.toml", "signoff/texel_bank.common.toml"]

[vars]
build = "build/texel_bank"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/texel_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/texel_bank.shift.sdc"]
