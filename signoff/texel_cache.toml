include = ["signoff/texel_cache.limits.toml", "signoff/texel_cache.bumps.toml"]
design = "design.json"
# The top takes a few times the default tool time-outs at this size.
patience = 3

[vars]
build = "build/texel_cache"
bank = "build/texel_bank"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/texel_cache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/texel_cache.shift.sdc"]

# The bank's views are written from its database by make bank-views, one corner a session.
[[macro]]
name = "texel_bank"
lef = "$build/views/texel_bank.lef"
gds = "$bank/final.gds"
lib = { SS = "$build/views/texel_bank_SS.lib", TT = "$build/views/texel_bank_TT.lib", FF = "$build/views/texel_bank_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped and stitched into chains 44 to 56 after synthesis, and those scan outputs are tied low in the RTL until then"
