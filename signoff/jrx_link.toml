include = "signoff/jrx_link.limits.toml"
design = "designs/jrx_link.json"

[files]
synth = "build/jrx_link/synth/jrx_link.v"
def = "build/jrx_link/final.def"
gds = "build/jrx_link/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/jrx_sram_fault_model.sv"]

[[mode]]
name = "func"
sdc = ["sdc/jrx_link.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["sdc/jrx_link.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["sdc/jrx_link.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# port budgets of the partition, from the top's floorplan
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "lane_data*"
modes = ["func", "mbist", "shift"]
input_ns = [0.1, 1.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "lmfc_pulse"
input_ns = [0.1, 1.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "release_pulse"
input_ns = [0.1, 1.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "restart"
input_ns = [0.1, 1.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "mf_cycles*"
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "decimation*"
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sync_n"
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "lanes_ready"
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "fill_*"
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "smp_*"
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_d*"
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan chain 0 runs at link_clk in capture, chain 1 on ring_clk
[[timing.port]]
name = "scan_in*"
input_ns = [0.1, 1.875]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 1.875]
driver = "sg13g2_buf_2"
load_ff = 20
