# SHADDOCK-JRX link partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# twice the 15,000-cell estimate
cells = 30000

# the partition's share of the 1.6% full-load drop
[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional and memory BIST clocks
[[timing.clock]]
name = "link_clk"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# scan shift and capture at 25 MHz on every clock pin
[[timing.clock]]
name = "link_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# outline fixed at RTL freeze: 1709.76 x 676.62 um, from 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 1157000
