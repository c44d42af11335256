include = "signoff/jrx_top.limits.toml"
design = "designs/jrx_top.json"
# The top reads four partitions and 2.2 x 3.8 mm of layout, so every tool gets three times its time.
patience = 3

[files]
synth = "build/jrx_top/synth/jrx_top.v"
def = "build/jrx_top/final.def"
gds = "build/jrx_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/jrx_sram_fault_model.sv"]

[[mode]]
name = "func"
sdc = ["sdc/jrx_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["sdc/jrx_top.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["sdc/jrx_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# the link partition, hardened and placed four times
[[macro]]
name = "jrx_link"
lef = "build/abstract/jrx_link.lef"
gds = "build/jrx_link/final.gds"
lib = { slow = "build/abstract/jrx_link_slow.lib", typical = "build/abstract/jrx_link_typ.lib", fast = "build/abstract/jrx_link_fast.lib" }

# defaults for the pins the specification gives no budget
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# the functional budgets hold in shift too, where every clock runs at 40 ns
[[timing.port]]
name = "lane_data*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sysref"
modes = ["shift"]
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_d*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan and BIST pins on the south edge
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "mbist_done"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "mbist_fail"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# port B of the crossing buffers: emu_clk through the wrapper's clock mux, link_clk in mbist
[[timing.clock]]
name = "buffer_b_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "buffer_b_clk"
modes = ["mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "buffer_b_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# SYNC~ goes to the converters over the board
[[timing.port]]
name = "sync_n*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan, which the flow adds after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and the top's three chains are stitched after global placement, so the synthesized netlist has no scan path; the top's scan_out[2:0] are tied low in the RTL"

# Each rail is fed at six chip taps on its outermost TopMetal2 straps, three on the north edge
# and three on the south edge, as the power grid stage writes them to build/jrx_top/pdn.taps.
[power]
sources.VDD = [["TopMetal2", 379.47, 3754.78], ["TopMetal2", 1104.80, 3754.78], ["TopMetal2", 1830.13, 3754.78],
               ["TopMetal2", 379.47, 34.78], ["TopMetal2", 1104.80, 34.78], ["TopMetal2", 1830.13, 34.78]]
sources.VSS = [["TopMetal2", 401.47, 3723.78], ["TopMetal2", 1126.80, 3723.78], ["TopMetal2", 1852.13, 3723.78],
               ["TopMetal2", 401.47, 65.78], ["TopMetal2", 1126.80, 65.78], ["TopMetal2", 1852.13, 65.78]]

# The kit's extra rules run on one core and take over an hour on a die of this size; the main
# rules run in full.
[decks]
extra_rules = false
