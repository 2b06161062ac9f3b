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

# Bumps, a staggered array at 50 um on each rail, centred on the die. Each
# bump feeds its M9 strap over the 16 um of its pad, given as five points
# 4 um apart along the strap.
[power]
sources.VDD = [
    ["M9", 35.159, 38.745], ["M9", 35.159, 42.745], ["M9", 35.159, 46.745], ["M9", 35.159, 50.745], ["M9", 35.159, 54.745],
    ["M9", 35.159, 88.745], ["M9", 35.159, 92.745], ["M9", 35.159, 96.745], ["M9", 35.159, 100.745], ["M9", 35.159, 104.745],
    ["M9", 35.159, 138.745], ["M9", 35.159, 142.745], ["M9", 35.159, 146.745], ["M9", 35.159, 150.745], ["M9", 35.159, 154.745],
    ["M9", 35.159, 188.745], ["M9", 35.159, 192.745], ["M9", 35.159, 196.745], ["M9", 35.159, 200.745], ["M9", 35.159, 204.745],
    ["M9", 35.159, 238.745], ["M9", 35.159, 242.745], ["M9", 35.159, 246.745], ["M9", 35.159, 250.745], ["M9", 35.159, 254.745],
    ["M9", 85.159, 38.745], ["M9", 85.159, 42.745], ["M9", 85.159, 46.745], ["M9", 85.159, 50.745], ["M9", 85.159, 54.745],
    ["M9", 85.159, 88.745], ["M9", 85.159, 92.745], ["M9", 85.159, 96.745], ["M9", 85.159, 100.745], ["M9", 85.159, 104.745],
    ["M9", 85.159, 138.745], ["M9", 85.159, 142.745], ["M9", 85.159, 146.745], ["M9", 85.159, 150.745], ["M9", 85.159, 154.745],
    ["M9", 85.159, 188.745], ["M9", 85.159, 192.745], ["M9", 85.159, 196.745], ["M9", 85.159, 200.745], ["M9", 85.159, 204.745],
    ["M9", 85.159, 238.745], ["M9", 85.159, 242.745], ["M9", 85.159, 246.745], ["M9", 85.159, 250.745], ["M9", 85.159, 254.745],
    ["M9", 135.159, 38.745], ["M9", 135.159, 42.745], ["M9", 135.159, 46.745], ["M9", 135.159, 50.745], ["M9", 135.159, 54.745],
    ["M9", 135.159, 88.745], ["M9", 135.159, 92.745], ["M9", 135.159, 96.745], ["M9", 135.159, 100.745], ["M9", 135.159, 104.745],
    ["M9", 135.159, 138.745], ["M9", 135.159, 142.745], ["M9", 135.159, 146.745], ["M9", 135.159, 150.745], ["M9", 135.159, 154.745],
    ["M9", 135.159, 188.745], ["M9", 135.159, 192.745], ["M9", 135.159, 196.745], ["M9", 135.159, 200.745], ["M9", 135.159, 204.745],
    ["M9", 135.159, 238.745], ["M9", 135.159, 242.745], ["M9", 135.159, 246.745], ["M9", 135.159, 250.745], ["M9", 135.159, 254.745],
    ["M9", 185.159, 38.745], ["M9", 185.159, 42.745], ["M9", 185.159, 46.745], ["M9", 185.159, 50.745], ["M9", 185.159, 54.745],
    ["M9", 185.159, 88.745], ["M9", 185.159, 92.745], ["M9", 185.159, 96.745], ["M9", 185.159, 100.745], ["M9", 185.159, 104.745],
    ["M9", 185.159, 138.745], ["M9", 185.159, 142.745], ["M9", 185.159, 146.745], ["M9", 185.159, 150.745], ["M9", 185.159, 154.745],
    ["M9", 185.159, 188.745], ["M9", 185.159, 192.745], ["M9", 185.159, 196.745], ["M9", 185.159, 200.745], ["M9", 185.159, 204.745],
    ["M9", 185.159, 238.745], ["M9", 185.159, 242.745], ["M9", 185.159, 246.745], ["M9", 185.159, 250.745], ["M9", 185.159, 254.745],
    ["M9", 235.159, 38.745], ["M9", 235.159, 42.745], ["M9", 235.159, 46.745], ["M9", 235.159, 50.745], ["M9", 235.159, 54.745],
    ["M9", 235.159, 88.745], ["M9", 235.159, 92.745], ["M9", 235.159, 96.745], ["M9", 235.159, 100.745], ["M9", 235.159, 104.745],
    ["M9", 235.159, 138.745], ["M9", 235.159, 142.745], ["M9", 235.159, 146.745], ["M9", 235.159, 150.745], ["M9", 235.159, 154.745],
    ["M9", 235.159, 188.745], ["M9", 235.159, 192.745], ["M9", 235.159, 196.745], ["M9", 235.159, 200.745], ["M9", 235.159, 204.745],
    ["M9", 235.159, 238.745], ["M9", 235.159, 242.745], ["M9", 235.159, 246.745], ["M9", 235.159, 250.745], ["M9", 235.159, 254.745],
    ["M9", 285.159, 38.745], ["M9", 285.159, 42.745], ["M9", 285.159, 46.745], ["M9", 285.159, 50.745], ["M9", 285.159, 54.745],
    ["M9", 285.159, 88.745], ["M9", 285.159, 92.745], ["M9", 285.159, 96.745], ["M9", 285.159, 100.745], ["M9", 285.159, 104.745],
    ["M9", 285.159, 138.745], ["M9", 285.159, 142.745], ["M9", 285.159, 146.745], ["M9", 285.159, 150.745], ["M9", 285.159, 154.745],
    ["M9", 285.159, 188.745], ["M9", 285.159, 192.745], ["M9", 285.159, 196.745], ["M9", 285.159, 200.745], ["M9", 285.159, 204.745],
    ["M9", 285.159, 238.745], ["M9", 285.159, 242.745], ["M9", 285.159, 246.745], ["M9", 285.159, 250.745], ["M9", 285.159, 254.745],
    ["M9", 335.159, 38.745], ["M9", 335.159, 42.745], ["M9", 335.159, 46.745], ["M9", 335.159, 50.745], ["M9", 335.159, 54.745],
    ["M9", 335.159, 88.745], ["M9", 335.159, 92.745], ["M9", 335.159, 96.745], ["M9", 335.159, 100.745], ["M9", 335.159, 104.745],
    ["M9", 335.159, 138.745], ["M9", 335.159, 142.745], ["M9", 335.159, 146.745], ["M9", 335.159, 150.745], ["M9", 335.159, 154.745],
    ["M9", 335.159, 188.745], ["M9", 335.159, 192.745], ["M9", 335.159, 196.745], ["M9", 335.159, 200.745], ["M9", 335.159, 204.745],
    ["M9", 335.159, 238.745], ["M9", 335.159, 242.745], ["M9", 335.159, 246.745], ["M9", 335.159, 250.745], ["M9", 335.159, 254.745],
    ["M9", 385.159, 38.745], ["M9", 385.159, 42.745], ["M9", 385.159, 46.745], ["M9", 385.159, 50.745], ["M9", 385.159, 54.745],
    ["M9", 385.159, 88.745], ["M9", 385.159, 92.745], ["M9", 385.159, 96.745], ["M9", 385.159, 100.745], ["M9", 385.159, 104.745],
    ["M9", 385.159, 138.745], ["M9", 385.159, 142.745], ["M9", 385.159, 146.745], ["M9", 385.159, 150.745], ["M9", 385.159, 154.745],
    ["M9", 385.159, 188.745], ["M9", 385.159, 192.745], ["M9", 385.159, 196.745], ["M9", 385.159, 200.745], ["M9", 385.159, 204.745],
    ["M9", 385.159, 238.745], ["M9", 385.159, 242.745], ["M9", 385.159, 246.745], ["M9", 385.159, 250.745], ["M9", 385.159, 254.745],
    ["M9", 435.159, 38.745], ["M9", 435.159, 42.745], ["M9", 435.159, 46.745], ["M9", 435.159, 50.745], ["M9", 435.159, 54.745],
    ["M9", 435.159, 88.745], ["M9", 435.159, 92.745], ["M9", 435.159, 96.745], ["M9", 435.159, 100.745], ["M9", 435.159, 104.745],
    ["M9", 435.159, 138.745], ["M9", 435.159, 142.745], ["M9", 435.159, 146.745], ["M9", 435.159, 150.745], ["M9", 435.159, 154.745],
    ["M9", 435.159, 188.745], ["M9", 435.159, 192.745], ["M9", 435.159, 196.745], ["M9", 435.159, 200.745], ["M9", 435.159, 204.745],
    ["M9", 435.159, 238.745], ["M9", 435.159, 242.745], ["M9", 435.159, 246.745], ["M9", 435.159, 250.745], ["M9", 435.159, 254.745],
    ["M9", 485.159, 38.745], ["M9", 485.159, 42.745], ["M9", 485.159, 46.745], ["M9", 485.159, 50.745], ["M9", 485.159, 54.745],
    ["M9", 485.159, 88.745], ["M9", 485.159, 92.745], ["M9", 485.159, 96.745], ["M9", 485.159, 100.745], ["M9", 485.159, 104.745],
    ["M9", 485.159, 138.745], ["M9", 485.159, 142.745], ["M9", 485.159, 146.745], ["M9", 485.159, 150.745], ["M9", 485.159, 154.745],
    ["M9", 485.159, 188.745], ["M9", 485.159, 192.745], ["M9", 485.159, 196.745], ["M9", 485.159, 200.745], ["M9", 485.159, 204.745],
    ["M9", 485.159, 238.745], ["M9", 485.159, 242.745], ["M9", 485.159, 246.745], ["M9", 485.159, 250.745], ["M9", 485.159, 254.745],
    ["M9", 535.159, 38.745], ["M9", 535.159, 42.745], ["M9", 535.159, 46.745], ["M9", 535.159, 50.745], ["M9", 535.159, 54.745],
    ["M9", 535.159, 88.745], ["M9", 535.159, 92.745], ["M9", 535.159, 96.745], ["M9", 535.159, 100.745], ["M9", 535.159, 104.745],
    ["M9", 535.159, 138.745], ["M9", 535.159, 142.745], ["M9", 535.159, 146.745], ["M9", 535.159, 150.745], ["M9", 535.159, 154.745],
    ["M9", 535.159, 188.745], ["M9", 535.159, 192.745], ["M9", 535.159, 196.745], ["M9", 535.159, 200.745], ["M9", 535.159, 204.745],
    ["M9", 535.159, 238.745], ["M9", 535.159, 242.745], ["M9", 535.159, 246.745], ["M9", 535.159, 250.745], ["M9", 535.159, 254.745],
    ["M9", 585.159, 38.745], ["M9", 585.159, 42.745], ["M9", 585.159, 46.745], ["M9", 585.159, 50.745], ["M9", 585.159, 54.745],
    ["M9", 585.159, 88.745], ["M9", 585.159, 92.745], ["M9", 585.159, 96.745], ["M9", 585.159, 100.745], ["M9", 585.159, 104.745],
    ["M9", 585.159, 138.745], ["M9", 585.159, 142.745], ["M9", 585.159, 146.745], ["M9", 585.159, 150.745], ["M9", 585.159, 154.745],
    ["M9", 585.159, 188.745], ["M9", 585.159, 192.745], ["M9", 585.159, 196.745], ["M9", 585.159, 200.745], ["M9", 585.159, 204.745],
    ["M9", 585.159, 238.745], ["M9", 585.159, 242.745], ["M9", 585.159, 246.745], ["M9", 585.159, 250.745], ["M9", 585.159, 254.745],
    ["M9", 635.159, 38.745], ["M9", 635.159, 42.745], ["M9", 635.159, 46.745], ["M9", 635.159, 50.745], ["M9", 635.159, 54.745],
    ["M9", 635.159, 88.745], ["M9", 635.159, 92.745], ["M9", 635.159, 96.745], ["M9", 635.159, 100.745], ["M9", 635.159, 104.745],
    ["M9", 635.159, 138.745], ["M9", 635.159, 142.745], ["M9", 635.159, 146.745], ["M9", 635.159, 150.745], ["M9", 635.159, 154.745],
    ["M9", 635.159, 188.745], ["M9", 635.159, 192.745], ["M9", 635.159, 196.745], ["M9", 635.159, 200.745], ["M9", 635.159, 204.745],
    ["M9", 635.159, 238.745], ["M9", 635.159, 242.745], ["M9", 635.159, 246.745], ["M9", 635.159, 250.745], ["M9", 635.159, 254.745],
    ["M9", 685.159, 38.745], ["M9", 685.159, 42.745], ["M9", 685.159, 46.745], ["M9", 685.159, 50.745], ["M9", 685.159, 54.745],
    ["M9", 685.159, 88.745], ["M9", 685.159, 92.745], ["M9", 685.159, 96.745], ["M9", 685.159, 100.745], ["M9", 685.159, 104.745],
    ["M9", 685.159, 138.745], ["M9", 685.159, 142.745], ["M9", 685.159, 146.745], ["M9", 685.159, 150.745], ["M9", 685.159, 154.745],
    ["M9", 685.159, 188.745], ["M9", 685.159, 192.745], ["M9", 685.159, 196.745], ["M9", 685.159, 200.745], ["M9", 685.159, 204.745],
    ["M9", 685.159, 238.745], ["M9", 685.159, 242.745], ["M9", 685.159, 246.745], ["M9", 685.159, 250.745], ["M9", 685.159, 254.745],
    ["M9", 735.159, 38.745], ["M9", 735.159, 42.745], ["M9", 735.159, 46.745], ["M9", 735.159, 50.745], ["M9", 735.159, 54.745],
    ["M9", 735.159, 88.745], ["M9", 735.159, 92.745], ["M9", 735.159, 96.745], ["M9", 735.159, 100.745], ["M9", 735.159, 104.745],
    ["M9", 735.159, 138.745], ["M9", 735.159, 142.745], ["M9", 735.159, 146.745], ["M9", 735.159, 150.745], ["M9", 735.159, 154.745],
    ["M9", 735.159, 188.745], ["M9", 735.159, 192.745], ["M9", 735.159, 196.745], ["M9", 735.159, 200.745], ["M9", 735.159, 204.745],
    ["M9", 735.159, 238.745], ["M9", 735.159, 242.745], ["M9", 735.159, 246.745], ["M9", 735.159, 250.745], ["M9", 735.159, 254.745],
    ["M9", 785.159, 38.745], ["M9", 785.159, 42.745], ["M9", 785.159, 46.745], ["M9", 785.159, 50.745], ["M9", 785.159, 54.745],
    ["M9", 785.159, 88.745], ["M9", 785.159, 92.745], ["M9", 785.159, 96.745], ["M9", 785.159, 100.745], ["M9", 785.159, 104.745],
    ["M9", 785.159, 138.745], ["M9", 785.159, 142.745], ["M9", 785.159, 146.745], ["M9", 785.159, 150.745], ["M9", 785.159, 154.745],
    ["M9", 785.159, 188.745], ["M9", 785.159, 192.745], ["M9", 785.159, 196.745], ["M9", 785.159, 200.745], ["M9", 785.159, 204.745],
    ["M9", 785.159, 238.745], ["M9", 785.159, 242.745], ["M9", 785.159, 246.745], ["M9", 785.159, 250.745], ["M9", 785.159, 254.745],
    ["M9", 835.159, 38.745], ["M9", 835.159, 42.745], ["M9", 835.159, 46.745], ["M9", 835.159, 50.745], ["M9", 835.159, 54.745],
    ["M9", 835.159, 88.745], ["M9", 835.159, 92.745], ["M9", 835.159, 96.745], ["M9", 835.159, 100.745], ["M9", 835.159, 104.745],
    ["M9", 835.159, 138.745], ["M9", 835.159, 142.745], ["M9", 835.159, 146.745], ["M9", 835.159, 150.745], ["M9", 835.159, 154.745],
    ["M9", 835.159, 188.745], ["M9", 835.159, 192.745], ["M9", 835.159, 196.745], ["M9", 835.159, 200.745], ["M9", 835.159, 204.745],
    ["M9", 835.159, 238.745], ["M9", 835.159, 242.745], ["M9", 835.159, 246.745], ["M9", 835.159, 250.745], ["M9", 835.159, 254.745],
]
sources.VSS = [
    ["M9", 60.159, 13.745], ["M9", 60.159, 17.745], ["M9", 60.159, 21.745], ["M9", 60.159, 25.745], ["M9", 60.159, 29.745],
    ["M9", 60.159, 63.745], ["M9", 60.159, 67.745], ["M9", 60.159, 71.745], ["M9", 60.159, 75.745], ["M9", 60.159, 79.745],
    ["M9", 60.159, 113.745], ["M9", 60.159, 117.745], ["M9", 60.159, 121.745], ["M9", 60.159, 125.745], ["M9", 60.159, 129.745],
    ["M9", 60.159, 163.745], ["M9", 60.159, 167.745], ["M9", 60.159, 171.745], ["M9", 60.159, 175.745], ["M9", 60.159, 179.745],
    ["M9", 60.159, 213.745], ["M9", 60.159, 217.745], ["M9", 60.159, 221.745], ["M9", 60.159, 225.745], ["M9", 60.159, 229.745],
    ["M9", 60.159, 263.745], ["M9", 60.159, 267.745], ["M9", 60.159, 271.745], ["M9", 60.159, 275.745], ["M9", 60.159, 279.745],
    ["M9", 110.159, 13.745], ["M9", 110.159, 17.745], ["M9", 110.159, 21.745], ["M9", 110.159, 25.745], ["M9", 110.159, 29.745],
    ["M9", 110.159, 63.745], ["M9", 110.159, 67.745], ["M9", 110.159, 71.745], ["M9", 110.159, 75.745], ["M9", 110.159, 79.745],
    ["M9", 110.159, 113.745], ["M9", 110.159, 117.745], ["M9", 110.159, 121.745], ["M9", 110.159, 125.745], ["M9", 110.159, 129.745],
    ["M9", 110.159, 163.745], ["M9", 110.159, 167.745], ["M9", 110.159, 171.745], ["M9", 110.159, 175.745], ["M9", 110.159, 179.745],
    ["M9", 110.159, 213.745], ["M9", 110.159, 217.745], ["M9", 110.159, 221.745], ["M9", 110.159, 225.745], ["M9", 110.159, 229.745],
    ["M9", 110.159, 263.745], ["M9", 110.159, 267.745], ["M9", 110.159, 271.745], ["M9", 110.159, 275.745], ["M9", 110.159, 279.745],
    ["M9", 160.159, 13.745], ["M9", 160.159, 17.745], ["M9", 160.159, 21.745], ["M9", 160.159, 25.745], ["M9", 160.159, 29.745],
    ["M9", 160.159, 63.745], ["M9", 160.159, 67.745], ["M9", 160.159, 71.745], ["M9", 160.159, 75.745], ["M9", 160.159, 79.745],
    ["M9", 160.159, 113.745], ["M9", 160.159, 117.745], ["M9", 160.159, 121.745], ["M9", 160.159, 125.745], ["M9", 160.159, 129.745],
    ["M9", 160.159, 163.745], ["M9", 160.159, 167.745], ["M9", 160.159, 171.745], ["M9", 160.159, 175.745], ["M9", 160.159, 179.745],
    ["M9", 160.159, 213.745], ["M9", 160.159, 217.745], ["M9", 160.159, 221.745], ["M9", 160.159, 225.745], ["M9", 160.159, 229.745],
    ["M9", 160.159, 263.745], ["M9", 160.159, 267.745], ["M9", 160.159, 271.745], ["M9", 160.159, 275.745], ["M9", 160.159, 279.745],
    ["M9", 210.159, 13.745], ["M9", 210.159, 17.745], ["M9", 210.159, 21.745], ["M9", 210.159, 25.745], ["M9", 210.159, 29.745],
    ["M9", 210.159, 63.745], ["M9", 210.159, 67.745], ["M9", 210.159, 71.745], ["M9", 210.159, 75.745], ["M9", 210.159, 79.745],
    ["M9", 210.159, 113.745], ["M9", 210.159, 117.745], ["M9", 210.159, 121.745], ["M9", 210.159, 125.745], ["M9", 210.159, 129.745],
    ["M9", 210.159, 163.745], ["M9", 210.159, 167.745], ["M9", 210.159, 171.745], ["M9", 210.159, 175.745], ["M9", 210.159, 179.745],
    ["M9", 210.159, 213.745], ["M9", 210.159, 217.745], ["M9", 210.159, 221.745], ["M9", 210.159, 225.745], ["M9", 210.159, 229.745],
    ["M9", 210.159, 263.745], ["M9", 210.159, 267.745], ["M9", 210.159, 271.745], ["M9", 210.159, 275.745], ["M9", 210.159, 279.745],
    ["M9", 260.159, 13.745], ["M9", 260.159, 17.745], ["M9", 260.159, 21.745], ["M9", 260.159, 25.745], ["M9", 260.159, 29.745],
    ["M9", 260.159, 63.745], ["M9", 260.159, 67.745], ["M9", 260.159, 71.745], ["M9", 260.159, 75.745], ["M9", 260.159, 79.745],
    ["M9", 260.159, 113.745], ["M9", 260.159, 117.745], ["M9", 260.159, 121.745], ["M9", 260.159, 125.745], ["M9", 260.159, 129.745],
    ["M9", 260.159, 163.745], ["M9", 260.159, 167.745], ["M9", 260.159, 171.745], ["M9", 260.159, 175.745], ["M9", 260.159, 179.745],
    ["M9", 260.159, 213.745], ["M9", 260.159, 217.745], ["M9", 260.159, 221.745], ["M9", 260.159, 225.745], ["M9", 260.159, 229.745],
    ["M9", 260.159, 263.745], ["M9", 260.159, 267.745], ["M9", 260.159, 271.745], ["M9", 260.159, 275.745], ["M9", 260.159, 279.745],
    ["M9", 310.159, 13.745], ["M9", 310.159, 17.745], ["M9", 310.159, 21.745], ["M9", 310.159, 25.745], ["M9", 310.159, 29.745],
    ["M9", 310.159, 63.745], ["M9", 310.159, 67.745], ["M9", 310.159, 71.745], ["M9", 310.159, 75.745], ["M9", 310.159, 79.745],
    ["M9", 310.159, 113.745], ["M9", 310.159, 117.745], ["M9", 310.159, 121.745], ["M9", 310.159, 125.745], ["M9", 310.159, 129.745],
    ["M9", 310.159, 163.745], ["M9", 310.159, 167.745], ["M9", 310.159, 171.745], ["M9", 310.159, 175.745], ["M9", 310.159, 179.745],
    ["M9", 310.159, 213.745], ["M9", 310.159, 217.745], ["M9", 310.159, 221.745], ["M9", 310.159, 225.745], ["M9", 310.159, 229.745],
    ["M9", 310.159, 263.745], ["M9", 310.159, 267.745], ["M9", 310.159, 271.745], ["M9", 310.159, 275.745], ["M9", 310.159, 279.745],
    ["M9", 360.159, 13.745], ["M9", 360.159, 17.745], ["M9", 360.159, 21.745], ["M9", 360.159, 25.745], ["M9", 360.159, 29.745],
    ["M9", 360.159, 63.745], ["M9", 360.159, 67.745], ["M9", 360.159, 71.745], ["M9", 360.159, 75.745], ["M9", 360.159, 79.745],
    ["M9", 360.159, 113.745], ["M9", 360.159, 117.745], ["M9", 360.159, 121.745], ["M9", 360.159, 125.745], ["M9", 360.159, 129.745],
    ["M9", 360.159, 163.745], ["M9", 360.159, 167.745], ["M9", 360.159, 171.745], ["M9", 360.159, 175.745], ["M9", 360.159, 179.745],
    ["M9", 360.159, 213.745], ["M9", 360.159, 217.745], ["M9", 360.159, 221.745], ["M9", 360.159, 225.745], ["M9", 360.159, 229.745],
    ["M9", 360.159, 263.745], ["M9", 360.159, 267.745], ["M9", 360.159, 271.745], ["M9", 360.159, 275.745], ["M9", 360.159, 279.745],
    ["M9", 410.159, 13.745], ["M9", 410.159, 17.745], ["M9", 410.159, 21.745], ["M9", 410.159, 25.745], ["M9", 410.159, 29.745],
    ["M9", 410.159, 63.745], ["M9", 410.159, 67.745], ["M9", 410.159, 71.745], ["M9", 410.159, 75.745], ["M9", 410.159, 79.745],
    ["M9", 410.159, 113.745], ["M9", 410.159, 117.745], ["M9", 410.159, 121.745], ["M9", 410.159, 125.745], ["M9", 410.159, 129.745],
    ["M9", 410.159, 163.745], ["M9", 410.159, 167.745], ["M9", 410.159, 171.745], ["M9", 410.159, 175.745], ["M9", 410.159, 179.745],
    ["M9", 410.159, 213.745], ["M9", 410.159, 217.745], ["M9", 410.159, 221.745], ["M9", 410.159, 225.745], ["M9", 410.159, 229.745],
    ["M9", 410.159, 263.745], ["M9", 410.159, 267.745], ["M9", 410.159, 271.745], ["M9", 410.159, 275.745], ["M9", 410.159, 279.745],
    ["M9", 460.159, 13.745], ["M9", 460.159, 17.745], ["M9", 460.159, 21.745], ["M9", 460.159, 25.745], ["M9", 460.159, 29.745],
    ["M9", 460.159, 63.745], ["M9", 460.159, 67.745], ["M9", 460.159, 71.745], ["M9", 460.159, 75.745], ["M9", 460.159, 79.745],
    ["M9", 460.159, 113.745], ["M9", 460.159, 117.745], ["M9", 460.159, 121.745], ["M9", 460.159, 125.745], ["M9", 460.159, 129.745],
    ["M9", 460.159, 163.745], ["M9", 460.159, 167.745], ["M9", 460.159, 171.745], ["M9", 460.159, 175.745], ["M9", 460.159, 179.745],
    ["M9", 460.159, 213.745], ["M9", 460.159, 217.745], ["M9", 460.159, 221.745], ["M9", 460.159, 225.745], ["M9", 460.159, 229.745],
    ["M9", 460.159, 263.745], ["M9", 460.159, 267.745], ["M9", 460.159, 271.745], ["M9", 460.159, 275.745], ["M9", 460.159, 279.745],
    ["M9", 510.159, 13.745], ["M9", 510.159, 17.745], ["M9", 510.159, 21.745], ["M9", 510.159, 25.745], ["M9", 510.159, 29.745],
    ["M9", 510.159, 63.745], ["M9", 510.159, 67.745], ["M9", 510.159, 71.745], ["M9", 510.159, 75.745], ["M9", 510.159, 79.745],
    ["M9", 510.159, 113.745], ["M9", 510.159, 117.745], ["M9", 510.159, 121.745], ["M9", 510.159, 125.745], ["M9", 510.159, 129.745],
    ["M9", 510.159, 163.745], ["M9", 510.159, 167.745], ["M9", 510.159, 171.745], ["M9", 510.159, 175.745], ["M9", 510.159, 179.745],
    ["M9", 510.159, 213.745], ["M9", 510.159, 217.745], ["M9", 510.159, 221.745], ["M9", 510.159, 225.745], ["M9", 510.159, 229.745],
    ["M9", 510.159, 263.745], ["M9", 510.159, 267.745], ["M9", 510.159, 271.745], ["M9", 510.159, 275.745], ["M9", 510.159, 279.745],
    ["M9", 560.159, 13.745], ["M9", 560.159, 17.745], ["M9", 560.159, 21.745], ["M9", 560.159, 25.745], ["M9", 560.159, 29.745],
    ["M9", 560.159, 63.745], ["M9", 560.159, 67.745], ["M9", 560.159, 71.745], ["M9", 560.159, 75.745], ["M9", 560.159, 79.745],
    ["M9", 560.159, 113.745], ["M9", 560.159, 117.745], ["M9", 560.159, 121.745], ["M9", 560.159, 125.745], ["M9", 560.159, 129.745],
    ["M9", 560.159, 163.745], ["M9", 560.159, 167.745], ["M9", 560.159, 171.745], ["M9", 560.159, 175.745], ["M9", 560.159, 179.745],
    ["M9", 560.159, 213.745], ["M9", 560.159, 217.745], ["M9", 560.159, 221.745], ["M9", 560.159, 225.745], ["M9", 560.159, 229.745],
    ["M9", 560.159, 263.745], ["M9", 560.159, 267.745], ["M9", 560.159, 271.745], ["M9", 560.159, 275.745], ["M9", 560.159, 279.745],
    ["M9", 610.159, 13.745], ["M9", 610.159, 17.745], ["M9", 610.159, 21.745], ["M9", 610.159, 25.745], ["M9", 610.159, 29.745],
    ["M9", 610.159, 63.745], ["M9", 610.159, 67.745], ["M9", 610.159, 71.745], ["M9", 610.159, 75.745], ["M9", 610.159, 79.745],
    ["M9", 610.159, 113.745], ["M9", 610.159, 117.745], ["M9", 610.159, 121.745], ["M9", 610.159, 125.745], ["M9", 610.159, 129.745],
    ["M9", 610.159, 163.745], ["M9", 610.159, 167.745], ["M9", 610.159, 171.745], ["M9", 610.159, 175.745], ["M9", 610.159, 179.745],
    ["M9", 610.159, 213.745], ["M9", 610.159, 217.745], ["M9", 610.159, 221.745], ["M9", 610.159, 225.745], ["M9", 610.159, 229.745],
    ["M9", 610.159, 263.745], ["M9", 610.159, 267.745], ["M9", 610.159, 271.745], ["M9", 610.159, 275.745], ["M9", 610.159, 279.745],
    ["M9", 660.159, 13.745], ["M9", 660.159, 17.745], ["M9", 660.159, 21.745], ["M9", 660.159, 25.745], ["M9", 660.159, 29.745],
    ["M9", 660.159, 63.745], ["M9", 660.159, 67.745], ["M9", 660.159, 71.745], ["M9", 660.159, 75.745], ["M9", 660.159, 79.745],
    ["M9", 660.159, 113.745], ["M9", 660.159, 117.745], ["M9", 660.159, 121.745], ["M9", 660.159, 125.745], ["M9", 660.159, 129.745],
    ["M9", 660.159, 163.745], ["M9", 660.159, 167.745], ["M9", 660.159, 171.745], ["M9", 660.159, 175.745], ["M9", 660.159, 179.745],
    ["M9", 660.159, 213.745], ["M9", 660.159, 217.745], ["M9", 660.159, 221.745], ["M9", 660.159, 225.745], ["M9", 660.159, 229.745],
    ["M9", 660.159, 263.745], ["M9", 660.159, 267.745], ["M9", 660.159, 271.745], ["M9", 660.159, 275.745], ["M9", 660.159, 279.745],
    ["M9", 710.159, 13.745], ["M9", 710.159, 17.745], ["M9", 710.159, 21.745], ["M9", 710.159, 25.745], ["M9", 710.159, 29.745],
    ["M9", 710.159, 63.745], ["M9", 710.159, 67.745], ["M9", 710.159, 71.745], ["M9", 710.159, 75.745], ["M9", 710.159, 79.745],
    ["M9", 710.159, 113.745], ["M9", 710.159, 117.745], ["M9", 710.159, 121.745], ["M9", 710.159, 125.745], ["M9", 710.159, 129.745],
    ["M9", 710.159, 163.745], ["M9", 710.159, 167.745], ["M9", 710.159, 171.745], ["M9", 710.159, 175.745], ["M9", 710.159, 179.745],
    ["M9", 710.159, 213.745], ["M9", 710.159, 217.745], ["M9", 710.159, 221.745], ["M9", 710.159, 225.745], ["M9", 710.159, 229.745],
    ["M9", 710.159, 263.745], ["M9", 710.159, 267.745], ["M9", 710.159, 271.745], ["M9", 710.159, 275.745], ["M9", 710.159, 279.745],
    ["M9", 760.159, 13.745], ["M9", 760.159, 17.745], ["M9", 760.159, 21.745], ["M9", 760.159, 25.745], ["M9", 760.159, 29.745],
    ["M9", 760.159, 63.745], ["M9", 760.159, 67.745], ["M9", 760.159, 71.745], ["M9", 760.159, 75.745], ["M9", 760.159, 79.745],
    ["M9", 760.159, 113.745], ["M9", 760.159, 117.745], ["M9", 760.159, 121.745], ["M9", 760.159, 125.745], ["M9", 760.159, 129.745],
    ["M9", 760.159, 163.745], ["M9", 760.159, 167.745], ["M9", 760.159, 171.745], ["M9", 760.159, 175.745], ["M9", 760.159, 179.745],
    ["M9", 760.159, 213.745], ["M9", 760.159, 217.745], ["M9", 760.159, 221.745], ["M9", 760.159, 225.745], ["M9", 760.159, 229.745],
    ["M9", 760.159, 263.745], ["M9", 760.159, 267.745], ["M9", 760.159, 271.745], ["M9", 760.159, 275.745], ["M9", 760.159, 279.745],
    ["M9", 810.159, 13.745], ["M9", 810.159, 17.745], ["M9", 810.159, 21.745], ["M9", 810.159, 25.745], ["M9", 810.159, 29.745],
    ["M9", 810.159, 63.745], ["M9", 810.159, 67.745], ["M9", 810.159, 71.745], ["M9", 810.159, 75.745], ["M9", 810.159, 79.745],
    ["M9", 810.159, 113.745], ["M9", 810.159, 117.745], ["M9", 810.159, 121.745], ["M9", 810.159, 125.745], ["M9", 810.159, 129.745],
    ["M9", 810.159, 163.745], ["M9", 810.159, 167.745], ["M9", 810.159, 171.745], ["M9", 810.159, 175.745], ["M9", 810.159, 179.745],
    ["M9", 810.159, 213.745], ["M9", 810.159, 217.745], ["M9", 810.159, 221.745], ["M9", 810.159, 225.745], ["M9", 810.159, 229.745],
    ["M9", 810.159, 263.745], ["M9", 810.159, 267.745], ["M9", 810.159, 271.745], ["M9", 810.159, 275.745], ["M9", 810.159, 279.745],
    ["M9", 860.159, 13.745], ["M9", 860.159, 17.745], ["M9", 860.159, 21.745], ["M9", 860.159, 25.745], ["M9", 860.159, 29.745],
    ["M9", 860.159, 63.745], ["M9", 860.159, 67.745], ["M9", 860.159, 71.745], ["M9", 860.159, 75.745], ["M9", 860.159, 79.745],
    ["M9", 860.159, 113.745], ["M9", 860.159, 117.745], ["M9", 860.159, 121.745], ["M9", 860.159, 125.745], ["M9", 860.159, 129.745],
    ["M9", 860.159, 163.745], ["M9", 860.159, 167.745], ["M9", 860.159, 171.745], ["M9", 860.159, 175.745], ["M9", 860.159, 179.745],
    ["M9", 860.159, 213.745], ["M9", 860.159, 217.745], ["M9", 860.159, 221.745], ["M9", 860.159, 225.745], ["M9", 860.159, 229.745],
    ["M9", 860.159, 263.745], ["M9", 860.159, 267.745], ["M9", 860.159, 271.745], ["M9", 860.159, 275.745], ["M9", 860.159, 279.745],
]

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
