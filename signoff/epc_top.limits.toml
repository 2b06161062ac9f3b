# Parakeet-EPC top: limits from the specification
kind = "block"
kit = "asap7"
# ceiling: twice the planned size of 53,000 own cells in the specification
cells = 106000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 5.0, fakeram7_256x32 = 5.0 }

# core clock, 8 x 122.88 Msps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.017252
uncertainty_ns = [0.008, 0.030]

# fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# channel rows in, adjacent neighbour
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# precoder rows out, adjacent neighbour
[[timing.port]]
name = "prec_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# chain links, link PHY across the die
[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "dn_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# register port on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# subband turnaround at the tail and at a non-tail node
[[goal]]
figure = "bench_tail_cycles"
max = 11000

[[goal]]
figure = "bench_relay_cycles"
max = 800

# outline at RTL freeze: two rows of tiles at 58% around the strip
[[goal]]
figure = "die_area_um2"
max = 269500
