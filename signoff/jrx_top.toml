include = "signoff/jrx_top.limits.toml"
design = "designs/jrx_top.json"
# The top reads four partitions and 2.2 x 3.8 mm of layout, so every tool gets three times its time.
patience = 3

[files]
synth = "build/jrx_top/synth/jrx_top.v"
def = "build/jrx_top/final.def"
gds = "build/jrx_top/final.gds"

# Release 1.4 lays the top out again from the RTL and replaces release 1.3 in the chip.
[frozen]
start = "build/release-1.3/tree/build/release/jrx_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 drops into the chip in place of release 1.3, whose pins, pin order and outline the chip's floorplan and routing rest on"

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

[[mode]]
name = "capture"
sdc = ["sdc/jrx_top.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# the link partition, hardened and placed four times
[[macro]]
name = "jrx_link"
lef = "build/abstract/jrx_link.lef"
gds = "build/jrx_link/final.gds"
lib = { slow = "build/abstract/jrx_link_slow.lib", typical = "build/abstract/jrx_link_typ.lib", fast = "build/abstract/jrx_link_fast.lib" }
report = "build/signoff/jrx_link/report.json"

# defaults for the pins the specification gives no budget
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# the functional budgets hold in shift and capture too, where every clock runs at 40 ns
[[timing.port]]
name = "lane_data*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sysref"
modes = ["shift", "capture"]
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_d*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan and BIST pins on the south edge, the scan ports at 40% of the chain clock's period each way
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# In capture the tester moves the resets 4 to 16 ns after a clock edge.
[[timing.port]]
name = ["link_rst_n", "emu_rst_n", "ring_rst_n"]
modes = ["capture"]
input_ns = [4.0, 16.0]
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
modes = ["shift", "capture"]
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
# and three on the south edge, above the west and east columns, as the power grid stage writes
# them to build/jrx_top/pdn.taps.
[power]
sources.VDD = [["TopMetal2", 92.40, 3754.78], ["TopMetal2", 267.60, 3754.78], ["TopMetal2", 2140.08, 3754.78],
               ["TopMetal2", 92.40, 34.78], ["TopMetal2", 267.60, 34.78], ["TopMetal2", 2140.08, 34.78]]
sources.VSS = [["TopMetal2", 92.40, 3723.78], ["TopMetal2", 267.60, 3723.78], ["TopMetal2", 2140.08, 3723.78],
               ["TopMetal2", 92.40, 65.78], ["TopMetal2", 267.60, 65.78], ["TopMetal2", 2140.08, 65.78]]

# The kit's extra rules run on one core and take over an hour on a die of this size; the main
# rules run in full.
[decks]
extra_rules = false

# flags, states and Gray-coded pointers between the three clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_link_control.align_error", "u_link_control.fill_state", "u_link_control.lanes_ready", "u_link_control.link_sync", "u_link_control.released", "u_link_control.sync_n", "u_link_control.sync_lost", "u_mbist.done", "u_mbist.fail", "u_mbist.macro_fail", "u_reader.read_pointer_gray", "u_reader.read_alive", "u_regs.link_enable", "u_sysref_lmfc.phase_error", "u_sysref_lmfc.sysref_seen", "u_writer.buffer_busy", "u_writer.link_off", "u_writer.mark_error", "u_writer.overflow", "u_writer.write_pointer_gray", "u_writer.write_alive"]
gated_by = ["u_pointer_reset.read_seen_q", "u_pointer_reset.u_read_clear_sync.stage2", "u_pointer_reset.write_seen_q", "u_pointer_reset.u_write_clear_sync.stage2"]
reason = "each status, state or enable bit is a level register and passes its own two-stage jrx_sync; the crossing-buffer pointers cross in Gray code, one bit changing a step, with the bits' skew bounded to one link_clk period in the constraints. The crossing-buffer pointers and flags pass jrx_sync_clear, which the clear of its own side of the pointer reset empties, a level on the receiving clock from the pointer reset unit's second synchronizer"

# values held while a synchronized flag qualifies them
[[crossing]]
scheme = "qualified"
from = ["u_regs.lane_select", "u_regs.mode_setting", "u_regs.mf_frames", "u_regs.delay_setting", "u_regs.decim_high", "u_regs.decim_low"]
to = ["u_regs.lane_index", "u_regs.sysref_mode", "u_regs.mf_cycles", "u_regs.release_delay", "u_regs.decimation"]
reason = "the copies, limited on the way in, load only on config_load, the rise of a LINK_ENABLE bit after its jrx_sync into link_clk. A rise that follows a ring write of LINK_ENABLE comes within three link cycles of that write, and ring writes are at least four ring cycles apart. A rise at the end of link_rst_n, from a LINK_ENABLE written before, comes 4 to 5 link cycles after link_rst_n rises, and the interface specification, section Requests that meet, bars configuration writes in the two ring cycles after that rise while a LINK_ENABLE bit is set. So the ring registers are stable at every copy"

[[crossing]]
scheme = "qualified"
from = ["u_link_control.fill_span"]
to = ["u_regs.fill_span"]
reason = "the link side holds the fill span from its state change on until the next release or link reset, and the ring side loads it only when the synchronized Gray-coded state changes"

[[crossing]]
scheme = "qualified"
from = ["u_writer.drain_pointer"]
to = ["u_reader.drain_q"]
reason = "the writer holds a disabled link's drain pointer from before its link_off flag changes until the next pointer reset, and the reader loads it only on the rise of the synchronized link_off flag"

# resets
[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset.stage1", "u_link_reset.stage2", "u_pointer_reset.u_read_reset.stage1", "u_pointer_reset.u_read_reset.stage2", "u_pointer_reset.u_write_reset.stage1", "u_pointer_reset.u_write_reset.stage2"]
modes = ["func", "mbist"]
reason = "link_rst_n is asserted asynchronously and released through the two-stage jrx_reset_sync of each domain that uses it, the pointer reset unit's halves included"

[[crossing]]
scheme = "reset"
from = ["emu_rst_n"]
to = ["u_emu_reset.stage1", "u_emu_reset.stage2", "u_pointer_reset.u_read_reset.stage1", "u_pointer_reset.u_read_reset.stage2", "u_pointer_reset.u_write_reset.stage1", "u_pointer_reset.u_write_reset.stage2"]
modes = ["func", "mbist"]
reason = "emu_rst_n is asserted asynchronously and released through the two-stage jrx_reset_sync of each domain that uses it, the pointer reset unit's halves included"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func", "mbist"]
reason = "ring_rst_n is asserted asynchronously and released through the two-stage jrx_reset_sync on ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_link_control.flush"]
to = ["u_pointer_reset.u_read_reset.stage1", "u_pointer_reset.u_read_reset.stage2"]
reason = "the flush is a link_clk register joined into the pointer reset, which clears the emulator half at once and releases it through its own two-stage jrx_reset_sync on emu_clk"

[[crossing]]
scheme = "other"
from = ["link_rst_n", "ring_rst_n"]
to = ["u_link*.link_rst_n", "u_link*.ring_rst_n"]
modes = ["func", "mbist"]
reason = "each partition releases both resets through its own two-stage synchronizers, which the partition's own sign-off lists and checks"

# port B of the crossing buffers outside its own mode
[[crossing]]
scheme = "static"
from = ["u_mbist.address_q", "u_mbist.data_q", "u_mbist.bist_b_men", "u_mbist.wen_q", "u_mbist.ren_q"]
to = ["g_buffer[*].u_buffer.u_macro.B_BIST_ADDR", "g_buffer[*].u_buffer.u_macro.B_BIST_DIN", "g_buffer[*].u_buffer.u_macro.B_BIST_MEN", "g_buffer[*].u_buffer.u_macro.B_BIST_WEN", "g_buffer[*].u_buffer.u_macro.B_BIST_REN"]
modes = ["func"]
reason = "outside mbist the BIST controller stays in its idle state from reset, so its port B inputs hold their reset values, and BIST_EN low keeps the macro on its functional pins"

[[crossing]]
scheme = "other"
from = ["g_buffer[*].u_buffer.u_macro.B_DOUT"]
to = ["u_mbist.b_capture"]
modes = ["func"]
reason = "outside mbist port B runs on emu_clk and the BIST controller never compares what b_capture takes, so the captured value is not used"

[[crossing]]
scheme = "other"
from = ["g_buffer[*].u_buffer.u_macro.B_DOUT", "u_reader.buffer_addr", "u_reader.buffer_men"]
to = ["u_reader.read_data", "g_buffer[*].u_buffer.u_macro.B_ADDR", "g_buffer[*].u_buffer.u_macro.B_MEN"]
modes = ["mbist"]
reason = "in mbist port B runs on link_clk and BIST_EN selects its BIST pins, so the reader's address and enable are not used; the reader holds its functional enable low in mbist and issues no read, so the data that read_data takes are never sent"

# capture, which pulses one clock a cycle
[[crossing]]
scheme = "other"
from = ["u_mbist.address_q", "u_mbist.data_q", "u_mbist.bist_b_men", "u_mbist.wen_q", "u_mbist.ren_q", "g_buffer[*].u_buffer.u_macro.B_DOUT"]
to = ["g_buffer[*].u_buffer.u_macro.B_BIST_ADDR", "g_buffer[*].u_buffer.u_macro.B_BIST_DIN", "g_buffer[*].u_buffer.u_macro.B_BIST_MEN", "g_buffer[*].u_buffer.u_macro.B_BIST_WEN", "g_buffer[*].u_buffer.u_macro.B_BIST_REN", "u_mbist.b_capture"]
modes = ["capture"]
reason = "in capture port B runs on emu_clk and the tester pulses one clock a cycle, so a value that link_clk launches reaches port B at least one 40 ns cycle before emu_clk takes it, and the same holds for port B's data into b_capture; the constraints bound these paths to one link_clk period"

# SYSREF modes at the top's pins, with the lanes idle
[[extra_bench]]
top = "jrx_sysref_tb"
files = ["tb/jrx_tb_pkg.sv", "tests/jrx_sysref_tb.sv"]
plusargs = ["+mode=1", "+mode=0", "+mode=2"]

# faults of earlier releases at the ports, planted again one at a time
[[fault]]
name = "stale_ilas"
patch = "tests/faults/stale_ilas.patch"
fails = "bench"

[[fault]]
name = "late_copy"
patch = "tests/faults/late_copy.patch"
fails = "bench"

[[fault]]
name = "fill_toggle"
patch = "tests/faults/fill_toggle.patch"
fails = "bench"

[[fault]]
name = "sysref_reset"
patch = "tests/faults/sysref_reset.patch"
fails = "bench"

[[fault]]
name = "stale_reader_copy"
patch = "tests/faults/stale_reader_copy.patch"
fails = "bench"

[[fault]]
name = "span_release_links"
patch = "tests/faults/span_release_links.patch"
fails = "bench"
