# Parakeet-EPC top: implementation
include = "signoff/epc_top.limits.toml"
design = "design.json"

# The top holds sixteen routed tiles in its GDS, so its decks take longer
# than a block of its own size.
patience = 3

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
    ["M9", 35.159, 44.820], ["M9", 35.159, 48.820], ["M9", 35.159, 52.820], ["M9", 35.159, 56.820], ["M9", 35.159, 60.820],
    ["M9", 35.159, 94.820], ["M9", 35.159, 98.820], ["M9", 35.159, 102.820], ["M9", 35.159, 106.820], ["M9", 35.159, 110.820],
    ["M9", 35.159, 144.820], ["M9", 35.159, 148.820], ["M9", 35.159, 152.820], ["M9", 35.159, 156.820], ["M9", 35.159, 160.820],
    ["M9", 35.159, 194.820], ["M9", 35.159, 198.820], ["M9", 35.159, 202.820], ["M9", 35.159, 206.820], ["M9", 35.159, 210.820],
    ["M9", 35.159, 244.820], ["M9", 35.159, 248.820], ["M9", 35.159, 252.820], ["M9", 35.159, 256.820], ["M9", 35.159, 260.820],
    ["M9", 85.159, 44.820], ["M9", 85.159, 48.820], ["M9", 85.159, 52.820], ["M9", 85.159, 56.820], ["M9", 85.159, 60.820],
    ["M9", 85.159, 94.820], ["M9", 85.159, 98.820], ["M9", 85.159, 102.820], ["M9", 85.159, 106.820], ["M9", 85.159, 110.820],
    ["M9", 85.159, 144.820], ["M9", 85.159, 148.820], ["M9", 85.159, 152.820], ["M9", 85.159, 156.820], ["M9", 85.159, 160.820],
    ["M9", 85.159, 194.820], ["M9", 85.159, 198.820], ["M9", 85.159, 202.820], ["M9", 85.159, 206.820], ["M9", 85.159, 210.820],
    ["M9", 85.159, 244.820], ["M9", 85.159, 248.820], ["M9", 85.159, 252.820], ["M9", 85.159, 256.820], ["M9", 85.159, 260.820],
    ["M9", 135.159, 44.820], ["M9", 135.159, 48.820], ["M9", 135.159, 52.820], ["M9", 135.159, 56.820], ["M9", 135.159, 60.820],
    ["M9", 135.159, 94.820], ["M9", 135.159, 98.820], ["M9", 135.159, 102.820], ["M9", 135.159, 106.820], ["M9", 135.159, 110.820],
    ["M9", 135.159, 144.820], ["M9", 135.159, 148.820], ["M9", 135.159, 152.820], ["M9", 135.159, 156.820], ["M9", 135.159, 160.820],
    ["M9", 135.159, 194.820], ["M9", 135.159, 198.820], ["M9", 135.159, 202.820], ["M9", 135.159, 206.820], ["M9", 135.159, 210.820],
    ["M9", 135.159, 244.820], ["M9", 135.159, 248.820], ["M9", 135.159, 252.820], ["M9", 135.159, 256.820], ["M9", 135.159, 260.820],
    ["M9", 185.159, 44.820], ["M9", 185.159, 48.820], ["M9", 185.159, 52.820], ["M9", 185.159, 56.820], ["M9", 185.159, 60.820],
    ["M9", 185.159, 94.820], ["M9", 185.159, 98.820], ["M9", 185.159, 102.820], ["M9", 185.159, 106.820], ["M9", 185.159, 110.820],
    ["M9", 185.159, 144.820], ["M9", 185.159, 148.820], ["M9", 185.159, 152.820], ["M9", 185.159, 156.820], ["M9", 185.159, 160.820],
    ["M9", 185.159, 194.820], ["M9", 185.159, 198.820], ["M9", 185.159, 202.820], ["M9", 185.159, 206.820], ["M9", 185.159, 210.820],
    ["M9", 185.159, 244.820], ["M9", 185.159, 248.820], ["M9", 185.159, 252.820], ["M9", 185.159, 256.820], ["M9", 185.159, 260.820],
    ["M9", 235.159, 44.820], ["M9", 235.159, 48.820], ["M9", 235.159, 52.820], ["M9", 235.159, 56.820], ["M9", 235.159, 60.820],
    ["M9", 235.159, 94.820], ["M9", 235.159, 98.820], ["M9", 235.159, 102.820], ["M9", 235.159, 106.820], ["M9", 235.159, 110.820],
    ["M9", 235.159, 144.820], ["M9", 235.159, 148.820], ["M9", 235.159, 152.820], ["M9", 235.159, 156.820], ["M9", 235.159, 160.820],
    ["M9", 235.159, 194.820], ["M9", 235.159, 198.820], ["M9", 235.159, 202.820], ["M9", 235.159, 206.820], ["M9", 235.159, 210.820],
    ["M9", 235.159, 244.820], ["M9", 235.159, 248.820], ["M9", 235.159, 252.820], ["M9", 235.159, 256.820], ["M9", 235.159, 260.820],
    ["M9", 285.159, 44.820], ["M9", 285.159, 48.820], ["M9", 285.159, 52.820], ["M9", 285.159, 56.820], ["M9", 285.159, 60.820],
    ["M9", 285.159, 94.820], ["M9", 285.159, 98.820], ["M9", 285.159, 102.820], ["M9", 285.159, 106.820], ["M9", 285.159, 110.820],
    ["M9", 285.159, 144.820], ["M9", 285.159, 148.820], ["M9", 285.159, 152.820], ["M9", 285.159, 156.820], ["M9", 285.159, 160.820],
    ["M9", 285.159, 194.820], ["M9", 285.159, 198.820], ["M9", 285.159, 202.820], ["M9", 285.159, 206.820], ["M9", 285.159, 210.820],
    ["M9", 285.159, 244.820], ["M9", 285.159, 248.820], ["M9", 285.159, 252.820], ["M9", 285.159, 256.820], ["M9", 285.159, 260.820],
    ["M9", 335.159, 44.820], ["M9", 335.159, 48.820], ["M9", 335.159, 52.820], ["M9", 335.159, 56.820], ["M9", 335.159, 60.820],
    ["M9", 335.159, 94.820], ["M9", 335.159, 98.820], ["M9", 335.159, 102.820], ["M9", 335.159, 106.820], ["M9", 335.159, 110.820],
    ["M9", 335.159, 144.820], ["M9", 335.159, 148.820], ["M9", 335.159, 152.820], ["M9", 335.159, 156.820], ["M9", 335.159, 160.820],
    ["M9", 335.159, 194.820], ["M9", 335.159, 198.820], ["M9", 335.159, 202.820], ["M9", 335.159, 206.820], ["M9", 335.159, 210.820],
    ["M9", 335.159, 244.820], ["M9", 335.159, 248.820], ["M9", 335.159, 252.820], ["M9", 335.159, 256.820], ["M9", 335.159, 260.820],
    ["M9", 385.159, 44.820], ["M9", 385.159, 48.820], ["M9", 385.159, 52.820], ["M9", 385.159, 56.820], ["M9", 385.159, 60.820],
    ["M9", 385.159, 94.820], ["M9", 385.159, 98.820], ["M9", 385.159, 102.820], ["M9", 385.159, 106.820], ["M9", 385.159, 110.820],
    ["M9", 385.159, 144.820], ["M9", 385.159, 148.820], ["M9", 385.159, 152.820], ["M9", 385.159, 156.820], ["M9", 385.159, 160.820],
    ["M9", 385.159, 194.820], ["M9", 385.159, 198.820], ["M9", 385.159, 202.820], ["M9", 385.159, 206.820], ["M9", 385.159, 210.820],
    ["M9", 385.159, 244.820], ["M9", 385.159, 248.820], ["M9", 385.159, 252.820], ["M9", 385.159, 256.820], ["M9", 385.159, 260.820],
    ["M9", 435.159, 44.820], ["M9", 435.159, 48.820], ["M9", 435.159, 52.820], ["M9", 435.159, 56.820], ["M9", 435.159, 60.820],
    ["M9", 435.159, 94.820], ["M9", 435.159, 98.820], ["M9", 435.159, 102.820], ["M9", 435.159, 106.820], ["M9", 435.159, 110.820],
    ["M9", 435.159, 144.820], ["M9", 435.159, 148.820], ["M9", 435.159, 152.820], ["M9", 435.159, 156.820], ["M9", 435.159, 160.820],
    ["M9", 435.159, 194.820], ["M9", 435.159, 198.820], ["M9", 435.159, 202.820], ["M9", 435.159, 206.820], ["M9", 435.159, 210.820],
    ["M9", 435.159, 244.820], ["M9", 435.159, 248.820], ["M9", 435.159, 252.820], ["M9", 435.159, 256.820], ["M9", 435.159, 260.820],
    ["M9", 485.159, 44.820], ["M9", 485.159, 48.820], ["M9", 485.159, 52.820], ["M9", 485.159, 56.820], ["M9", 485.159, 60.820],
    ["M9", 485.159, 94.820], ["M9", 485.159, 98.820], ["M9", 485.159, 102.820], ["M9", 485.159, 106.820], ["M9", 485.159, 110.820],
    ["M9", 485.159, 144.820], ["M9", 485.159, 148.820], ["M9", 485.159, 152.820], ["M9", 485.159, 156.820], ["M9", 485.159, 160.820],
    ["M9", 485.159, 194.820], ["M9", 485.159, 198.820], ["M9", 485.159, 202.820], ["M9", 485.159, 206.820], ["M9", 485.159, 210.820],
    ["M9", 485.159, 244.820], ["M9", 485.159, 248.820], ["M9", 485.159, 252.820], ["M9", 485.159, 256.820], ["M9", 485.159, 260.820],
    ["M9", 535.159, 44.820], ["M9", 535.159, 48.820], ["M9", 535.159, 52.820], ["M9", 535.159, 56.820], ["M9", 535.159, 60.820],
    ["M9", 535.159, 94.820], ["M9", 535.159, 98.820], ["M9", 535.159, 102.820], ["M9", 535.159, 106.820], ["M9", 535.159, 110.820],
    ["M9", 535.159, 144.820], ["M9", 535.159, 148.820], ["M9", 535.159, 152.820], ["M9", 535.159, 156.820], ["M9", 535.159, 160.820],
    ["M9", 535.159, 194.820], ["M9", 535.159, 198.820], ["M9", 535.159, 202.820], ["M9", 535.159, 206.820], ["M9", 535.159, 210.820],
    ["M9", 535.159, 244.820], ["M9", 535.159, 248.820], ["M9", 535.159, 252.820], ["M9", 535.159, 256.820], ["M9", 535.159, 260.820],
    ["M9", 585.159, 44.820], ["M9", 585.159, 48.820], ["M9", 585.159, 52.820], ["M9", 585.159, 56.820], ["M9", 585.159, 60.820],
    ["M9", 585.159, 94.820], ["M9", 585.159, 98.820], ["M9", 585.159, 102.820], ["M9", 585.159, 106.820], ["M9", 585.159, 110.820],
    ["M9", 585.159, 144.820], ["M9", 585.159, 148.820], ["M9", 585.159, 152.820], ["M9", 585.159, 156.820], ["M9", 585.159, 160.820],
    ["M9", 585.159, 194.820], ["M9", 585.159, 198.820], ["M9", 585.159, 202.820], ["M9", 585.159, 206.820], ["M9", 585.159, 210.820],
    ["M9", 585.159, 244.820], ["M9", 585.159, 248.820], ["M9", 585.159, 252.820], ["M9", 585.159, 256.820], ["M9", 585.159, 260.820],
    ["M9", 635.159, 44.820], ["M9", 635.159, 48.820], ["M9", 635.159, 52.820], ["M9", 635.159, 56.820], ["M9", 635.159, 60.820],
    ["M9", 635.159, 94.820], ["M9", 635.159, 98.820], ["M9", 635.159, 102.820], ["M9", 635.159, 106.820], ["M9", 635.159, 110.820],
    ["M9", 635.159, 144.820], ["M9", 635.159, 148.820], ["M9", 635.159, 152.820], ["M9", 635.159, 156.820], ["M9", 635.159, 160.820],
    ["M9", 635.159, 194.820], ["M9", 635.159, 198.820], ["M9", 635.159, 202.820], ["M9", 635.159, 206.820], ["M9", 635.159, 210.820],
    ["M9", 635.159, 244.820], ["M9", 635.159, 248.820], ["M9", 635.159, 252.820], ["M9", 635.159, 256.820], ["M9", 635.159, 260.820],
    ["M9", 685.159, 44.820], ["M9", 685.159, 48.820], ["M9", 685.159, 52.820], ["M9", 685.159, 56.820], ["M9", 685.159, 60.820],
    ["M9", 685.159, 94.820], ["M9", 685.159, 98.820], ["M9", 685.159, 102.820], ["M9", 685.159, 106.820], ["M9", 685.159, 110.820],
    ["M9", 685.159, 144.820], ["M9", 685.159, 148.820], ["M9", 685.159, 152.820], ["M9", 685.159, 156.820], ["M9", 685.159, 160.820],
    ["M9", 685.159, 194.820], ["M9", 685.159, 198.820], ["M9", 685.159, 202.820], ["M9", 685.159, 206.820], ["M9", 685.159, 210.820],
    ["M9", 685.159, 244.820], ["M9", 685.159, 248.820], ["M9", 685.159, 252.820], ["M9", 685.159, 256.820], ["M9", 685.159, 260.820],
    ["M9", 735.159, 44.820], ["M9", 735.159, 48.820], ["M9", 735.159, 52.820], ["M9", 735.159, 56.820], ["M9", 735.159, 60.820],
    ["M9", 735.159, 94.820], ["M9", 735.159, 98.820], ["M9", 735.159, 102.820], ["M9", 735.159, 106.820], ["M9", 735.159, 110.820],
    ["M9", 735.159, 144.820], ["M9", 735.159, 148.820], ["M9", 735.159, 152.820], ["M9", 735.159, 156.820], ["M9", 735.159, 160.820],
    ["M9", 735.159, 194.820], ["M9", 735.159, 198.820], ["M9", 735.159, 202.820], ["M9", 735.159, 206.820], ["M9", 735.159, 210.820],
    ["M9", 735.159, 244.820], ["M9", 735.159, 248.820], ["M9", 735.159, 252.820], ["M9", 735.159, 256.820], ["M9", 735.159, 260.820],
    ["M9", 785.159, 44.820], ["M9", 785.159, 48.820], ["M9", 785.159, 52.820], ["M9", 785.159, 56.820], ["M9", 785.159, 60.820],
    ["M9", 785.159, 94.820], ["M9", 785.159, 98.820], ["M9", 785.159, 102.820], ["M9", 785.159, 106.820], ["M9", 785.159, 110.820],
    ["M9", 785.159, 144.820], ["M9", 785.159, 148.820], ["M9", 785.159, 152.820], ["M9", 785.159, 156.820], ["M9", 785.159, 160.820],
    ["M9", 785.159, 194.820], ["M9", 785.159, 198.820], ["M9", 785.159, 202.820], ["M9", 785.159, 206.820], ["M9", 785.159, 210.820],
    ["M9", 785.159, 244.820], ["M9", 785.159, 248.820], ["M9", 785.159, 252.820], ["M9", 785.159, 256.820], ["M9", 785.159, 260.820],
    ["M9", 835.159, 44.820], ["M9", 835.159, 48.820], ["M9", 835.159, 52.820], ["M9", 835.159, 56.820], ["M9", 835.159, 60.820],
    ["M9", 835.159, 94.820], ["M9", 835.159, 98.820], ["M9", 835.159, 102.820], ["M9", 835.159, 106.820], ["M9", 835.159, 110.820],
    ["M9", 835.159, 144.820], ["M9", 835.159, 148.820], ["M9", 835.159, 152.820], ["M9", 835.159, 156.820], ["M9", 835.159, 160.820],
    ["M9", 835.159, 194.820], ["M9", 835.159, 198.820], ["M9", 835.159, 202.820], ["M9", 835.159, 206.820], ["M9", 835.159, 210.820],
    ["M9", 835.159, 244.820], ["M9", 835.159, 248.820], ["M9", 835.159, 252.820], ["M9", 835.159, 256.820], ["M9", 835.159, 260.820],
]
sources.VSS = [
    ["M9", 60.159, 19.820], ["M9", 60.159, 23.820], ["M9", 60.159, 27.820], ["M9", 60.159, 31.820], ["M9", 60.159, 35.820],
    ["M9", 60.159, 69.820], ["M9", 60.159, 73.820], ["M9", 60.159, 77.820], ["M9", 60.159, 81.820], ["M9", 60.159, 85.820],
    ["M9", 60.159, 119.820], ["M9", 60.159, 123.820], ["M9", 60.159, 127.820], ["M9", 60.159, 131.820], ["M9", 60.159, 135.820],
    ["M9", 60.159, 169.820], ["M9", 60.159, 173.820], ["M9", 60.159, 177.820], ["M9", 60.159, 181.820], ["M9", 60.159, 185.820],
    ["M9", 60.159, 219.820], ["M9", 60.159, 223.820], ["M9", 60.159, 227.820], ["M9", 60.159, 231.820], ["M9", 60.159, 235.820],
    ["M9", 60.159, 269.820], ["M9", 60.159, 273.820], ["M9", 60.159, 277.820], ["M9", 60.159, 281.820], ["M9", 60.159, 285.820],
    ["M9", 110.159, 19.820], ["M9", 110.159, 23.820], ["M9", 110.159, 27.820], ["M9", 110.159, 31.820], ["M9", 110.159, 35.820],
    ["M9", 110.159, 69.820], ["M9", 110.159, 73.820], ["M9", 110.159, 77.820], ["M9", 110.159, 81.820], ["M9", 110.159, 85.820],
    ["M9", 110.159, 119.820], ["M9", 110.159, 123.820], ["M9", 110.159, 127.820], ["M9", 110.159, 131.820], ["M9", 110.159, 135.820],
    ["M9", 110.159, 169.820], ["M9", 110.159, 173.820], ["M9", 110.159, 177.820], ["M9", 110.159, 181.820], ["M9", 110.159, 185.820],
    ["M9", 110.159, 219.820], ["M9", 110.159, 223.820], ["M9", 110.159, 227.820], ["M9", 110.159, 231.820], ["M9", 110.159, 235.820],
    ["M9", 110.159, 269.820], ["M9", 110.159, 273.820], ["M9", 110.159, 277.820], ["M9", 110.159, 281.820], ["M9", 110.159, 285.820],
    ["M9", 160.159, 19.820], ["M9", 160.159, 23.820], ["M9", 160.159, 27.820], ["M9", 160.159, 31.820], ["M9", 160.159, 35.820],
    ["M9", 160.159, 69.820], ["M9", 160.159, 73.820], ["M9", 160.159, 77.820], ["M9", 160.159, 81.820], ["M9", 160.159, 85.820],
    ["M9", 160.159, 119.820], ["M9", 160.159, 123.820], ["M9", 160.159, 127.820], ["M9", 160.159, 131.820], ["M9", 160.159, 135.820],
    ["M9", 160.159, 169.820], ["M9", 160.159, 173.820], ["M9", 160.159, 177.820], ["M9", 160.159, 181.820], ["M9", 160.159, 185.820],
    ["M9", 160.159, 219.820], ["M9", 160.159, 223.820], ["M9", 160.159, 227.820], ["M9", 160.159, 231.820], ["M9", 160.159, 235.820],
    ["M9", 160.159, 269.820], ["M9", 160.159, 273.820], ["M9", 160.159, 277.820], ["M9", 160.159, 281.820], ["M9", 160.159, 285.820],
    ["M9", 210.159, 19.820], ["M9", 210.159, 23.820], ["M9", 210.159, 27.820], ["M9", 210.159, 31.820], ["M9", 210.159, 35.820],
    ["M9", 210.159, 69.820], ["M9", 210.159, 73.820], ["M9", 210.159, 77.820], ["M9", 210.159, 81.820], ["M9", 210.159, 85.820],
    ["M9", 210.159, 119.820], ["M9", 210.159, 123.820], ["M9", 210.159, 127.820], ["M9", 210.159, 131.820], ["M9", 210.159, 135.820],
    ["M9", 210.159, 169.820], ["M9", 210.159, 173.820], ["M9", 210.159, 177.820], ["M9", 210.159, 181.820], ["M9", 210.159, 185.820],
    ["M9", 210.159, 219.820], ["M9", 210.159, 223.820], ["M9", 210.159, 227.820], ["M9", 210.159, 231.820], ["M9", 210.159, 235.820],
    ["M9", 210.159, 269.820], ["M9", 210.159, 273.820], ["M9", 210.159, 277.820], ["M9", 210.159, 281.820], ["M9", 210.159, 285.820],
    ["M9", 260.159, 19.820], ["M9", 260.159, 23.820], ["M9", 260.159, 27.820], ["M9", 260.159, 31.820], ["M9", 260.159, 35.820],
    ["M9", 260.159, 69.820], ["M9", 260.159, 73.820], ["M9", 260.159, 77.820], ["M9", 260.159, 81.820], ["M9", 260.159, 85.820],
    ["M9", 260.159, 119.820], ["M9", 260.159, 123.820], ["M9", 260.159, 127.820], ["M9", 260.159, 131.820], ["M9", 260.159, 135.820],
    ["M9", 260.159, 169.820], ["M9", 260.159, 173.820], ["M9", 260.159, 177.820], ["M9", 260.159, 181.820], ["M9", 260.159, 185.820],
    ["M9", 260.159, 219.820], ["M9", 260.159, 223.820], ["M9", 260.159, 227.820], ["M9", 260.159, 231.820], ["M9", 260.159, 235.820],
    ["M9", 260.159, 269.820], ["M9", 260.159, 273.820], ["M9", 260.159, 277.820], ["M9", 260.159, 281.820], ["M9", 260.159, 285.820],
    ["M9", 310.159, 19.820], ["M9", 310.159, 23.820], ["M9", 310.159, 27.820], ["M9", 310.159, 31.820], ["M9", 310.159, 35.820],
    ["M9", 310.159, 69.820], ["M9", 310.159, 73.820], ["M9", 310.159, 77.820], ["M9", 310.159, 81.820], ["M9", 310.159, 85.820],
    ["M9", 310.159, 119.820], ["M9", 310.159, 123.820], ["M9", 310.159, 127.820], ["M9", 310.159, 131.820], ["M9", 310.159, 135.820],
    ["M9", 310.159, 169.820], ["M9", 310.159, 173.820], ["M9", 310.159, 177.820], ["M9", 310.159, 181.820], ["M9", 310.159, 185.820],
    ["M9", 310.159, 219.820], ["M9", 310.159, 223.820], ["M9", 310.159, 227.820], ["M9", 310.159, 231.820], ["M9", 310.159, 235.820],
    ["M9", 310.159, 269.820], ["M9", 310.159, 273.820], ["M9", 310.159, 277.820], ["M9", 310.159, 281.820], ["M9", 310.159, 285.820],
    ["M9", 360.159, 19.820], ["M9", 360.159, 23.820], ["M9", 360.159, 27.820], ["M9", 360.159, 31.820], ["M9", 360.159, 35.820],
    ["M9", 360.159, 69.820], ["M9", 360.159, 73.820], ["M9", 360.159, 77.820], ["M9", 360.159, 81.820], ["M9", 360.159, 85.820],
    ["M9", 360.159, 119.820], ["M9", 360.159, 123.820], ["M9", 360.159, 127.820], ["M9", 360.159, 131.820], ["M9", 360.159, 135.820],
    ["M9", 360.159, 169.820], ["M9", 360.159, 173.820], ["M9", 360.159, 177.820], ["M9", 360.159, 181.820], ["M9", 360.159, 185.820],
    ["M9", 360.159, 219.820], ["M9", 360.159, 223.820], ["M9", 360.159, 227.820], ["M9", 360.159, 231.820], ["M9", 360.159, 235.820],
    ["M9", 360.159, 269.820], ["M9", 360.159, 273.820], ["M9", 360.159, 277.820], ["M9", 360.159, 281.820], ["M9", 360.159, 285.820],
    ["M9", 410.159, 19.820], ["M9", 410.159, 23.820], ["M9", 410.159, 27.820], ["M9", 410.159, 31.820], ["M9", 410.159, 35.820],
    ["M9", 410.159, 69.820], ["M9", 410.159, 73.820], ["M9", 410.159, 77.820], ["M9", 410.159, 81.820], ["M9", 410.159, 85.820],
    ["M9", 410.159, 119.820], ["M9", 410.159, 123.820], ["M9", 410.159, 127.820], ["M9", 410.159, 131.820], ["M9", 410.159, 135.820],
    ["M9", 410.159, 169.820], ["M9", 410.159, 173.820], ["M9", 410.159, 177.820], ["M9", 410.159, 181.820], ["M9", 410.159, 185.820],
    ["M9", 410.159, 219.820], ["M9", 410.159, 223.820], ["M9", 410.159, 227.820], ["M9", 410.159, 231.820], ["M9", 410.159, 235.820],
    ["M9", 410.159, 269.820], ["M9", 410.159, 273.820], ["M9", 410.159, 277.820], ["M9", 410.159, 281.820], ["M9", 410.159, 285.820],
    ["M9", 460.159, 19.820], ["M9", 460.159, 23.820], ["M9", 460.159, 27.820], ["M9", 460.159, 31.820], ["M9", 460.159, 35.820],
    ["M9", 460.159, 69.820], ["M9", 460.159, 73.820], ["M9", 460.159, 77.820], ["M9", 460.159, 81.820], ["M9", 460.159, 85.820],
    ["M9", 460.159, 119.820], ["M9", 460.159, 123.820], ["M9", 460.159, 127.820], ["M9", 460.159, 131.820], ["M9", 460.159, 135.820],
    ["M9", 460.159, 169.820], ["M9", 460.159, 173.820], ["M9", 460.159, 177.820], ["M9", 460.159, 181.820], ["M9", 460.159, 185.820],
    ["M9", 460.159, 219.820], ["M9", 460.159, 223.820], ["M9", 460.159, 227.820], ["M9", 460.159, 231.820], ["M9", 460.159, 235.820],
    ["M9", 460.159, 269.820], ["M9", 460.159, 273.820], ["M9", 460.159, 277.820], ["M9", 460.159, 281.820], ["M9", 460.159, 285.820],
    ["M9", 510.159, 19.820], ["M9", 510.159, 23.820], ["M9", 510.159, 27.820], ["M9", 510.159, 31.820], ["M9", 510.159, 35.820],
    ["M9", 510.159, 69.820], ["M9", 510.159, 73.820], ["M9", 510.159, 77.820], ["M9", 510.159, 81.820], ["M9", 510.159, 85.820],
    ["M9", 510.159, 119.820], ["M9", 510.159, 123.820], ["M9", 510.159, 127.820], ["M9", 510.159, 131.820], ["M9", 510.159, 135.820],
    ["M9", 510.159, 169.820], ["M9", 510.159, 173.820], ["M9", 510.159, 177.820], ["M9", 510.159, 181.820], ["M9", 510.159, 185.820],
    ["M9", 510.159, 219.820], ["M9", 510.159, 223.820], ["M9", 510.159, 227.820], ["M9", 510.159, 231.820], ["M9", 510.159, 235.820],
    ["M9", 510.159, 269.820], ["M9", 510.159, 273.820], ["M9", 510.159, 277.820], ["M9", 510.159, 281.820], ["M9", 510.159, 285.820],
    ["M9", 560.159, 19.820], ["M9", 560.159, 23.820], ["M9", 560.159, 27.820], ["M9", 560.159, 31.820], ["M9", 560.159, 35.820],
    ["M9", 560.159, 69.820], ["M9", 560.159, 73.820], ["M9", 560.159, 77.820], ["M9", 560.159, 81.820], ["M9", 560.159, 85.820],
    ["M9", 560.159, 119.820], ["M9", 560.159, 123.820], ["M9", 560.159, 127.820], ["M9", 560.159, 131.820], ["M9", 560.159, 135.820],
    ["M9", 560.159, 169.820], ["M9", 560.159, 173.820], ["M9", 560.159, 177.820], ["M9", 560.159, 181.820], ["M9", 560.159, 185.820],
    ["M9", 560.159, 219.820], ["M9", 560.159, 223.820], ["M9", 560.159, 227.820], ["M9", 560.159, 231.820], ["M9", 560.159, 235.820],
    ["M9", 560.159, 269.820], ["M9", 560.159, 273.820], ["M9", 560.159, 277.820], ["M9", 560.159, 281.820], ["M9", 560.159, 285.820],
    ["M9", 610.159, 19.820], ["M9", 610.159, 23.820], ["M9", 610.159, 27.820], ["M9", 610.159, 31.820], ["M9", 610.159, 35.820],
    ["M9", 610.159, 69.820], ["M9", 610.159, 73.820], ["M9", 610.159, 77.820], ["M9", 610.159, 81.820], ["M9", 610.159, 85.820],
    ["M9", 610.159, 119.820], ["M9", 610.159, 123.820], ["M9", 610.159, 127.820], ["M9", 610.159, 131.820], ["M9", 610.159, 135.820],
    ["M9", 610.159, 169.820], ["M9", 610.159, 173.820], ["M9", 610.159, 177.820], ["M9", 610.159, 181.820], ["M9", 610.159, 185.820],
    ["M9", 610.159, 219.820], ["M9", 610.159, 223.820], ["M9", 610.159, 227.820], ["M9", 610.159, 231.820], ["M9", 610.159, 235.820],
    ["M9", 610.159, 269.820], ["M9", 610.159, 273.820], ["M9", 610.159, 277.820], ["M9", 610.159, 281.820], ["M9", 610.159, 285.820],
    ["M9", 660.159, 19.820], ["M9", 660.159, 23.820], ["M9", 660.159, 27.820], ["M9", 660.159, 31.820], ["M9", 660.159, 35.820],
    ["M9", 660.159, 69.820], ["M9", 660.159, 73.820], ["M9", 660.159, 77.820], ["M9", 660.159, 81.820], ["M9", 660.159, 85.820],
    ["M9", 660.159, 119.820], ["M9", 660.159, 123.820], ["M9", 660.159, 127.820], ["M9", 660.159, 131.820], ["M9", 660.159, 135.820],
    ["M9", 660.159, 169.820], ["M9", 660.159, 173.820], ["M9", 660.159, 177.820], ["M9", 660.159, 181.820], ["M9", 660.159, 185.820],
    ["M9", 660.159, 219.820], ["M9", 660.159, 223.820], ["M9", 660.159, 227.820], ["M9", 660.159, 231.820], ["M9", 660.159, 235.820],
    ["M9", 660.159, 269.820], ["M9", 660.159, 273.820], ["M9", 660.159, 277.820], ["M9", 660.159, 281.820], ["M9", 660.159, 285.820],
    ["M9", 710.159, 19.820], ["M9", 710.159, 23.820], ["M9", 710.159, 27.820], ["M9", 710.159, 31.820], ["M9", 710.159, 35.820],
    ["M9", 710.159, 69.820], ["M9", 710.159, 73.820], ["M9", 710.159, 77.820], ["M9", 710.159, 81.820], ["M9", 710.159, 85.820],
    ["M9", 710.159, 119.820], ["M9", 710.159, 123.820], ["M9", 710.159, 127.820], ["M9", 710.159, 131.820], ["M9", 710.159, 135.820],
    ["M9", 710.159, 169.820], ["M9", 710.159, 173.820], ["M9", 710.159, 177.820], ["M9", 710.159, 181.820], ["M9", 710.159, 185.820],
    ["M9", 710.159, 219.820], ["M9", 710.159, 223.820], ["M9", 710.159, 227.820], ["M9", 710.159, 231.820], ["M9", 710.159, 235.820],
    ["M9", 710.159, 269.820], ["M9", 710.159, 273.820], ["M9", 710.159, 277.820], ["M9", 710.159, 281.820], ["M9", 710.159, 285.820],
    ["M9", 760.159, 19.820], ["M9", 760.159, 23.820], ["M9", 760.159, 27.820], ["M9", 760.159, 31.820], ["M9", 760.159, 35.820],
    ["M9", 760.159, 69.820], ["M9", 760.159, 73.820], ["M9", 760.159, 77.820], ["M9", 760.159, 81.820], ["M9", 760.159, 85.820],
    ["M9", 760.159, 119.820], ["M9", 760.159, 123.820], ["M9", 760.159, 127.820], ["M9", 760.159, 131.820], ["M9", 760.159, 135.820],
    ["M9", 760.159, 169.820], ["M9", 760.159, 173.820], ["M9", 760.159, 177.820], ["M9", 760.159, 181.820], ["M9", 760.159, 185.820],
    ["M9", 760.159, 219.820], ["M9", 760.159, 223.820], ["M9", 760.159, 227.820], ["M9", 760.159, 231.820], ["M9", 760.159, 235.820],
    ["M9", 760.159, 269.820], ["M9", 760.159, 273.820], ["M9", 760.159, 277.820], ["M9", 760.159, 281.820], ["M9", 760.159, 285.820],
    ["M9", 810.159, 19.820], ["M9", 810.159, 23.820], ["M9", 810.159, 27.820], ["M9", 810.159, 31.820], ["M9", 810.159, 35.820],
    ["M9", 810.159, 69.820], ["M9", 810.159, 73.820], ["M9", 810.159, 77.820], ["M9", 810.159, 81.820], ["M9", 810.159, 85.820],
    ["M9", 810.159, 119.820], ["M9", 810.159, 123.820], ["M9", 810.159, 127.820], ["M9", 810.159, 131.820], ["M9", 810.159, 135.820],
    ["M9", 810.159, 169.820], ["M9", 810.159, 173.820], ["M9", 810.159, 177.820], ["M9", 810.159, 181.820], ["M9", 810.159, 185.820],
    ["M9", 810.159, 219.820], ["M9", 810.159, 223.820], ["M9", 810.159, 227.820], ["M9", 810.159, 231.820], ["M9", 810.159, 235.820],
    ["M9", 810.159, 269.820], ["M9", 810.159, 273.820], ["M9", 810.159, 277.820], ["M9", 810.159, 281.820], ["M9", 810.159, 285.820],
    ["M9", 860.159, 19.820], ["M9", 860.159, 23.820], ["M9", 860.159, 27.820], ["M9", 860.159, 31.820], ["M9", 860.159, 35.820],
    ["M9", 860.159, 69.820], ["M9", 860.159, 73.820], ["M9", 860.159, 77.820], ["M9", 860.159, 81.820], ["M9", 860.159, 85.820],
    ["M9", 860.159, 119.820], ["M9", 860.159, 123.820], ["M9", 860.159, 127.820], ["M9", 860.159, 131.820], ["M9", 860.159, 135.820],
    ["M9", 860.159, 169.820], ["M9", 860.159, 173.820], ["M9", 860.159, 177.820], ["M9", 860.159, 181.820], ["M9", 860.159, 185.820],
    ["M9", 860.159, 219.820], ["M9", 860.159, 223.820], ["M9", 860.159, 227.820], ["M9", 860.159, 231.820], ["M9", 860.159, 235.820],
    ["M9", 860.159, 269.820], ["M9", 860.159, 273.820], ["M9", 860.159, 277.820], ["M9", 860.159, 281.820], ["M9", 860.159, 285.820],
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
