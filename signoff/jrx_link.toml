include = "signoff/jrx_link.limits.toml"
design = "designs/jrx_link.json"

[files]
synth = "build/jrx_link/synth/jrx_link.v"
def = "build/jrx_link/final.def"
gds = "build/jrx_link/final.gds"

# The partition is built by the flow with its spare cells, and keeps release 1.3's ports, pins,
# pin order and outline.
[frozen]
start = "build/release-1.3/tree/build/jrx_link/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["link_sync_n"]
reason = "the release replaces release 1.3 in the chip, and the top is placed and routed against the partition's pins and outline. link_sync_n is the one pin added since, after the last west pin at the same pitch, so that a lane starts ILAS only once its link's SYNC~ is released again"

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

[[mode]]
name = "capture"
sdc = ["sdc/jrx_link.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# port budgets of the partition, from the top's floorplan
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "lane_data*"
modes = ["func", "mbist", "shift", "capture"]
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
name = "link_sync_n"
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

# scan ports: 40% of the chain clock's period each way, chain 0 on link_clk and chain 1 on ring_clk
[[timing.port]]
name = "scan_in[0]"
modes = ["func", "mbist"]
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
input_ns = [0.1, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# In capture the tester moves the resets 4 to 16 ns after a clock edge.
[[timing.port]]
name = ["link_rst_n", "ring_rst_n"]
modes = ["capture"]
input_ns = [4.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan, which the flow adds after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and the chains are stitched after global placement, so the synthesized netlist has no scan path; scan_out is tied low in the RTL"

# link_clk to ring_clk crossings of the register block
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_deskew.overflow", "g_lane[*].u_lane_rx.u_cgs.cgs", "g_lane[*].u_lane_rx.u_cgs.code_error", "g_lane[*].u_lane_rx.u_descrambler.data_valid", "g_lane[*].u_lane_rx.u_ilas.char_error", "g_lane[*].u_lane_rx.u_ilas.ilas_error", "g_lane[0].u_deskew.reading", "lanes_ready", "u_mbist.done", "u_mbist.fail", "u_mbist.macro_fail"]
reason = "each status flag is a level register in the link_clk domain, either a state (code-group sync, user data, release, lanes ready) or a sticky error or BIST result cleared only by a restart or reset, and each bit passes its own two-stage jrx_sync into ring_clk, so no bit depends on another's timing"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.u_align.bit_offset"]
to = ["u_regs.offset_held"]
reason = "the bit offset is fixed while the lane has code-group sync, and offset_held loads it only once the synchronized code-group sync flag of that lane is 1"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.u_ilas.octet_phase", "g_lane[*].u_lane_rx.u_ilas.lid", "g_lane[*].u_lane_rx.u_ilas.fchk"]
to = ["u_regs.phase_held", "u_regs.lid_held", "u_regs.fchk_held"]
reason = "the octet phase, LID and checksum are taken from the ILAS and stay fixed through user data, and the held copies load only while the synchronized user-data flag of that lane is 1"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_deskew.fill_at_release"]
to = ["u_regs.fill_held"]
reason = "the fill at release is loaded once at the release strobe and stays until a restart, and fill_held loads it only while the synchronized release flag is 1"

# resets
[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset.stage1", "u_link_reset.stage2"]
modes = ["func"]
reason = "link_rst_n is asserted asynchronously and released through the two-stage jrx_reset_sync on link_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the two-stage jrx_reset_sync on ring_clk"

[[crossing]]
scheme = "other"
from = ["link_rst_n", "ring_rst_n", "test_mode"]
modes = ["mbist"]
reason = "mbist leaves test_mode free so that its bound is timed, and a free test_mode lets the reset synchronizers' bypass drive every register from the pins; during memory BIST test_mode is held at 0 and changes only with the clocks stopped or under reset, so the resets reach the registers through the synchronizers as in func"
