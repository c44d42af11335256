# SHADDOCK-JRX top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# top's own logic, partitions excluded: twice the 16,000-cell estimate
cells = 32000

# 2% at 1.25 times full load is 1.6% at full load, shared as top 1.3% and partition 0.3%
[limits]
ir_drop_pct = 1.3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional and memory BIST clocks
[[timing.clock]]
name = "link_clk"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "emu_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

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
name = "emu_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "ring_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# lanes
[[timing.port]]
name = "lane_data*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# SYSREF
[[timing.port]]
name = "sysref"
modes = ["func", "mbist"]
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 20

# emulator sample stream
[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# register ring
[[timing.port]]
name = "ring_d*"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# sample sets a microsecond at full load: 16 converters at 266.7 MSPS decimated by 16
[[goal]]
figure = "bench_set_rate_mhz"
min = 16.6

# outline fixed at RTL freeze: 2220.00 x 3776.22 um, four partitions with 40 um channels, 1.7 times taller than wide
[[goal]]
figure = "die_area_um2"
max = 8384000
