include = ["signoff/texel_bank_b0.limits.toml", "signoff/texel_bank.common.toml"]

[vars]
a0 = "build/texel_bank"
build = "build/texel_bank_b0"

# B0 has no synthesis of its own: its netlist is A0's with buffers, sizes and flavours changed
[files]
synth = "$a0/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$a0/final.odb"

[[mode]]
name = "func"
sdc = ["constraints/texel_bank.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/texel_bank.b0.shift.sdc"]
