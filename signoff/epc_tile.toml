# Parakeet-EPC tile: implementation
include = "signoff/epc_tile.limits.toml"
design = "designs/epc_tile.json"

[files]
synth = "build/epc_tile/synth/epc_tile.v"
def = "build/epc_tile/final.def"
gds = "build/epc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/epc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/epc_tile_shift.sdc"]

# Port budgets, derived in the constraints guide. Every port is registered at
# the tile's edge, so 250 ps of each path stay inside the tile.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bcast_op*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "bcast_idx*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "bcast_sel*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "bcast_data*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "gather_*"
modes = ["func"]
output_ns = [0.0, 0.737]

[[timing.port]]
name = "ring_in_idx*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "ring_in_tag*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "ring_in_data*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 0.737]

[[timing.port]]
name = "pair_in_idx*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "pair_in_data*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "pair_out_*"
modes = ["func"]
output_ns = [0.0, 0.737]

[[timing.port]]
name = "tile_index*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.737]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.737]

# The valids and the reset enable clock gates near the root of the tree,
# so they keep 350 ps inside.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.637]

[[timing.port]]
name = "bcast_valid"
modes = ["func"]
input_ns = [0.0, 0.637]

[[timing.port]]
name = "ring_in_valid"
modes = ["func"]
input_ns = [0.0, 0.637]

[[timing.port]]
name = "pair_in_valid"
modes = ["func"]
input_ns = [0.0, 0.637]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.600]

# every port in shift, the top's 2.0 ns at the tester and 0.5 ns across
# the strip
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The partner's rows arrive in an order that the tile knows from its own
# schedule, so the row index on the partner port is not read.
[[allow]]
what = "unread_input"
names = ["pair_in_idx"]
reason = "the partner's rows arrive in the order of the tile's own schedule, so their index is not needed"

# Scan flops are swapped in after the floorplan and stitched after the
# first global placement, so the synthesized netlist has no chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout"
