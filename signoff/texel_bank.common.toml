design = "designs/texel_bank.json"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[allow]]
what = "constant_output"
names = ["pending[3]", "pending[7]", "pending[11]", "pending[15]", "pending[19]", "pending[23]", "pending[27]", "pending[31]", "pending[35]", "pending[39]", "pending[43]", "pending[47]", "pending[51]", "pending[55]", "pending[59]", "pending[63]"]
reason = "the pending vector keeps one bit per line index of set and way, and way 3 does not exist at 48 entries (three ways a set), so those 16 bits are tied low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis, and scan_out is tied low in the RTL until then"

# Port budgets of the bank, from the split of each top-level path (constraints note, section Bank port budgets)
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "pending*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "texel*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
