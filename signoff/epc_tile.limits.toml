# Parakeet-EPC tile: limits from the specification
kind = "block"
kit = "asap7"
# ceiling: twice the planned size of 30,100 cells in the specification
cells = 60200

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.017252
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the tile at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 9220
