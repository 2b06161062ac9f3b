# Parakeet-EPC top: implementation
include = "signoff/epc_top.limits.toml"
design = "design.json"

[files]
synth = "build/epc_top/synth/epc_top.v"
def = "build/epc_top/final.def"
gds = "build/epc_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/epc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/epc_top_shift.sdc"]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# fabric reset, released on hclk
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]

# test ports, at the row streams' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.410]

# every port in shift, at the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The core reset is asserted at any time and released through its
# synchronizer. In shift, test_mode takes it past the synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the two flops of its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer while the chains shift"

# Scan flops are swapped in after the floorplan and stitched after the
# first global placement, so the synthesized netlist has no chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout"

# SRAMs, with their typical view only
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# the hardened tile, from its own run
[[macro]]
name = "epc_tile"
lef = "build/epc_tile/epc_tile.lef"
gds = "build/epc_tile/final.gds"
lib = { slow = "build/epc_tile/epc_tile_slow.lib", typical = "build/epc_tile/epc_tile_typical.lib", fast = "build/epc_tile/epc_tile_fast.lib" }
