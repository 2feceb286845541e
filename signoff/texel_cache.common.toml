design = "design.json"
# The top takes a few times the default tool time-outs at this size.
patience = 3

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
reason = "the top's own flops are swapped and stitched into chains 44 to 61 after synthesis, and those scan outputs are tied low in the RTL until then"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "enable", "invalidate_acknowledge", "invalidate_request", "invalidate_toggle", "ring_reset_n", "snapshot_acknowledge", "snapshot_request", "snapshot_toggle"]
reason = "single-bit levels, write toggles and handshake edges between clk and ring_clk, each through a two-stage texel_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset is asynchronous at the port, and both its edges pass its two-stage synchroniser before any core-clock flop sees them"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage"]
modes = ["func"]
reason = "the ring reset is asynchronous at the port, and both its edges pass its two-stage synchroniser before any ring-clock flop sees them"

[[crossing]]
scheme = "qualified"
from = ["hit_snapshot", "miss_snapshot"]
to = ["u_ring_node.hit_copy", "u_ring_node.miss_copy"]
reason = "the core holds its counter snapshot while it acknowledges, and the ring node loads its copy only on the synchronised acknowledge"

