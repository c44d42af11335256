# Top level settings

# floorplan
# The partitions stack from south to north at their own size, between the west column and the
# east column. The die is 1.7 times taller than wide, and the north strip takes what the stack
# leaves.
set floorplan(site) CoreSite
set floorplan(partition) jrx_link
set floorplan(aspect) 1.7
set floorplan(margin_x) 4.80
set floorplan(margin_y) 3.78
set floorplan(channel) 40.0
set floorplan(south_height) 80.0
set floorplan(east_width) 150.0
set floorplan(least_band) 60.0
# The crossbar's vertical bus sets the west column: every lane bit crosses every channel at a
# reach of 16, on Metal2 and Metal4 at 0.48 um, with half the tracks left for the mux trees and
# the grid's via stacks, plus a margin for the lane pins and the halo.
set floorplan(crossbar_bits) 640
set floorplan(bus_layers) 2
set floorplan(bus_pitch) 0.48
set floorplan(bus_share) 0.5
set floorplan(column_margin) 40.0
set floorplan(column_step) 10.0

# macros
set macros(sram) RM_IHPSG13_2P_256x32_c2_bm_bist
set macros(partitions) {u_link0 u_link1 u_link2 u_link3}
# south row east to west, then north row east to west
set macros(buffers) {g_buffer[0].u_buffer.u_macro g_buffer[1].u_buffer.u_macro g_buffer[2].u_buffer.u_macro g_buffer[3].u_buffer.u_macro}
set macros(sram_gap) 20.0
set macros(east_gap) 20.0
set macros(halo) 10.0
set macros(pin_keepout) 12.0
# Repeaters may stand only this far into a channel from either column, within the reach of the
# columns' spare cells.
set macros(channel_ends) 60.0
set macros(north_orientation) R0
set macros(south_orientation) MX

# pins
set pins(west_layer) Metal3
set pins(east_layer) Metal3
set pins(south_layer) Metal2
set pins(least_pitch) 0.84
set pins(most_pitch) 4.8
set pins(lane_bits) 160
# sync_n[k] leaves beside partition k, above its lanes
set pins(west_sync) sync_n
# The link clock and reset enter in the middle channel, where the clock root sits.
set pins(west_middle) {link_clk link_rst_n}
set pins(east) {emu_clk emu_rst_n smp_ready smp_valid smp_last smp_data*}
# SYSREF enters nearest the west column, where the LMFC counter runs.
set pins(south) {sysref ring_clk ring_rst_n ring_din* ring_din_valid ring_dout* ring_dout_valid test_mode scan_en mbist_mode mbist_done mbist_fail scan_in* scan_out*}

# routing
set routing(bottom_layer) Metal1
set routing(top_layer) Metal5
set routing(track_pitch_x) 0.48
set routing(track_pitch_y) 0.42
# Global routing keeps room free on Metal1 for the cells' pins and a little on Metal3 to Metal5,
# but none on Metal2, because the crossbar's vertical bus needs most of the west column's Metal2
# and Metal4 tracks. With 0.05 or 0.1 on Metal2, the route ended a track over on single gcell
# edges of the west column, most beside the via stacks at x 58 and 80 um that cut Metal2 there.
set routing(adjustments) {Metal1 0.25 Metal2 0.0 Metal3 0.1 Metal4-Metal5 0.05}
set routing(antenna_diode) sg13g2_antennanp
set routing(antenna_margin) 30
# Diodes at the partitions' inputs stand outside the halo and the pin keep-out, at these
# distances from the edge in turn along it, one gcell apart. All at 24 um, three to a gcell, they
# had left the gcell edges at x 324 to 331 um a track over.
set routing(diode_offsets) {24.0 31.2 38.4}

# power grid
set grid(rail_width) 0.44
# TopMetal1 straps in the columns and strips, a pair every pitch, each rail near 45% of the area
set grid(tm1_width) 20.0
set grid(tm1_pitch) 44.0
# Every fourth TopMetal1 strap of a net gets a Metal4 strap under it with via stacks to the rails.
# The stacks to the rails are three cuts wide, not four as the strap would take, because the
# wider stacks had taken the Metal2 and Metal3 tracks that the crossbar's wires needed in the
# west column. Two cuts freed more tracks but raised the VSS drop by 0.16 points.
set grid(stack_every) 4
# The west column has two pairs of its own, one and six TopMetal1 pitches from the core's west
# edge (VSS at 58 and 278 um, VDD at 80 and 300 um), not at 14 and 36 um and 190 and 212 um.
# The middle pair's stacks had taken Metal2 and Metal4 tracks where the crossbar's bus runs
# densest, and the global route overflowed beside them. The VSS strap at 14 um had no TopMetal1
# VSS strap above it, so the column's VSS rails were fed at 190 um alone.
set grid(west_stacks) {1 6}
set grid(metal4_width) 1.6
set grid(rail_stack_columns) 3
# A Metal4 strap joins its TopMetal1 strap through short via arrays, 10 um long every 50 um at
# most and none within 40 um of either end, so that Metal5 crosses the strap between them.
set grid(strap_via_length) 10.0
set grid(strap_via_pitch) 50.0
set grid(strap_via_margin) 40.0
# TopMetal2 straps across the whole die, each rail near a third of the area
set grid(tm2_width) 20.0
set grid(tm2_pitch) 62.0
set grid(sram_width) 2.0
set grid(sram_pitch) 20.0
set grid(sram_offset) 4.0
# chip taps of each rail: three on the north edge and three on the south edge
set grid(taps_per_edge) 3

# regions
# The west column is cut at the middle of each channel into one fence a link, which holds that
# link's lane registers, its crossbar muxes and registers and its clock gate. The registers
# named here seed the fences, the first fence in the order that names a register wins, and the
# logic between registers follows the registers it drives. Shared link logic, the clock root
# and the LMFC go beside link 1, below the middle channel.
set regions(order) {south north west0 west2 west3 west1}
set regions(max_fanout) 16
for {set k 0} {$k < 4} {incr k} {
  set regions(west$k) [list "u_crossbar.g_link\\\[$k\\\].*" "g_link_gate\\\[$k\\\].*" \
    "u_link_control.g_distribution\\\[$k\\\].*"]
  for {set lane [expr {4 * $k}]} {$lane < 4 * $k + 4} {incr lane} {
    lappend regions(west$k) "u_lane_input.g_lane\\\[$lane\\\].*"
  }
}
lappend regions(west1) u_link_control.* u_sysref_lmfc.* u_link_reset.*
set regions(north) {u_writer.* u_reader.* u_sample_port.* u_emu_clock.* u_emu_reset.* u_pointer_reset.* u_mbist.* u_bist_mode_sync.*}
# The configuration copies in u_regs run on link_clk and follow the crossbar and partitions
# that they drive, so only the ring registers of u_regs are named.
set regions(south) {u_ring_node.* u_ring_reset.* ring_in_* mbist_done* mbist_fail* u_sysref_lmfc.sysref_capture*
  u_regs.link_enable* u_regs.mf_frames* u_regs.decim_* u_regs.delay_setting* u_regs.mode_setting*
  u_regs.lane_select* u_regs.u_*_sync* u_regs.fill_span* u_regs.fill_state_seen*}
set regions(ports) {
  west1 {link_clk link_rst_n}
  north {smp_* emu_clk emu_rst_n}
  south {sysref ring_* test_mode scan_en scan_* mbist_*}
}
set regions(macros) {
  u_link0 west0
  u_link1 west1
  u_link2 west2
  u_link3 west3
  *u_buffer.u_macro north
}

# placement
# Cells are spread thinly, because the columns' wiring, not their cells, fills them.
set placement(density) 0.45
set placement(static_inputs) {test_mode scan_en mbist_mode}
set placement(port_buffer) sg13g2_buf_2
set placement(port_buffer_distance) 16.0
set placement(clock_ports) {link_clk emu_clk ring_clk}
# Repair to 80% of the slew and load limits, because legalization lengthens the long nets of
# the columns after the repair has sized them.
set placement(slew_margin) 20
set placement(cap_margin) 20

# clock tree
# Every root gate stands beside its clock's pin, ahead of any tree buffer, so that a closed gate
# stops its whole tree. The bank gates of release 1.4 stay beside their banks, where the placer
# put them, since their enables start in those banks' registers. Leaves drive at most 8 pins, the
# library's fanout limit, and the skew is bounded, because the tree builder would otherwise spend
# skew on the data paths. The tree builder balances each partition's clock pin by the insertion
# delay of its timing view.
set cts(gate_patterns) {g_link_gate* u_lane_input.g_lane*}
set cts(root_gates) {g_link_gate* u_lane_input.g_lane* u_mbist.u_capture_gate* u_emu_clock.u_emu_gate*}
set cts(emu_gate_pattern) u_emu_clock.u_emu_gate*
set cts(gate_columns) 2
set cts(gate_pitch_x) 9.6
set cts(cluster_size) 8
set cts(max_skew) 0.15
# An early leaf's own buffer is first given the master that brings the leaf nearest the latest
# leaf's mean. A leaf still early by more than 0.05 ns then gets a buffer a round ahead of its
# register clock pins or partition pin, sized the same way. No master may leave more than 0.15 ns
# of slew at the registers, about half again the tree builder's own.
set cts(balance_buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(balance_slew) 0.15
set cts(balance_buffer) sg13g2_buf_4
set cts(balance_tolerance) 0.05
set cts(balance_rounds) 12
# On the extracted wires, where link_clk spreads over more than 0.2 ns, the leaves more than
# 0.05 ns below the 90th percentile of the leaves' means have their own buffers sized first, and
# those still early get one chain of sg13g2_buf_4 each, at 0.12 ns a buffer.
set cts(balance_spread) 0.2
set cts(balance_step) 0.12
set cts(balance_quantile) 0.9
# The crossing SRAMs are clocked about 0.5 ns ahead of the mean register arrival of the clock
# that drives their inputs, each port from a buffer beside its clock pins, hung on the net of
# the tree whose arrival gives that lead. Port B reaches its SRAM through the wrapper's clock
# mux, so each mux input gets such a buffer.
# The tree stage aims 0.05 ns above the lead, since the routed wires took 0.05 to 0.1 ns of it.
set cts(sram_lead) 0.55
set cts(sram_lead_tolerance) 0.1
# A feed runs from its net to its buffer over a chain of buffers 300 um apart, clear of the
# macros, at about 0.45 ns a millimetre at the slow corner. Steps of 400 um had taken about
# 0.55 ns a millimetre, too slow for port A of the SRAM farthest from the link root gates.
set cts(chain_buffer) sg13g2_buf_16
set cts(feed_step) 300.0
set cts(feed_delay) 0.45
set cts(sram_buffer) sg13g2_buf_4
set cts(sram_buffer_offset) 12.0
set cts(sram_buffer_delay) 0.15
set cts(mux_delay) 0.2
# The last stretch of a feed is trimmed with small buffers of about 0.1 ns each, and the aims are
# corrected by the measured leads for up to three rounds.
set cts(trim_buffer) sg13g2_buf_2
# Chains of buffers of about 0.1 ns each stand behind the root gates, so that the SRAMs can lead
# the registers: 0.8 ns behind the emulator root gate for port B in func, 0.4 ns behind each link
# root gate for port A of the SRAM farthest from them.
set cts(root_delays) {u_emu_clock.u_emu_gate* 0.8 g_link_gate* 0.4}
set cts(root_delay_step) 0.1
set cts(root_delay_buffer) sg13g2_buf_4
set cts(trim_delay) 0.1
set cts(feed_rounds) 3
# Once the leaves are balanced, the tree stage and then the routed repair on the extracted wires
# pick the masters of each feed's trim buffers and its buffer for the lead, the routed repair for
# 0.5 ns within 0.05 ns where the cells allow it.
set cts(routed_sram_lead) 0.5
set cts(routed_sram_lead_tolerance) 0.05
set cts(trim_cells) {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set cts(feed_cells) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# timing repair
# Hold into the SRAMs needs a margin, since their hold spans 1.0 to 1.4 ns with the input slew.
set repair(setup_margin) 0.0
set repair(hold_margin) 0.1
# On extracted wires the flow reads the 20 worst setup endpoints within 17 ps of sign-off, once
# its vias take the kit's resistance. Release 1.4 asks for +0.15 ns at sign-off, so setup is
# repaired to 0.2 ns. Hold is kept to 0.1 ns, because the registers on the lane and ring inputs
# came out at 0.11 ns in sign-off with 0.08.
set repair(eco_setup_margin) 0.2
# Legalizing and routing the routed repair's changes took 0.05 to 0.07 ns of what it had reached
# on its own estimates, so it repairs 0.05 ns beyond the aim.
set repair(eco_setup_guard) 0.05
set repair(eco_hold_margin) 0.1

# fill
# Decap cells are left out, since they break the kit's rule M1.b.
set fill(cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan
set scan(enable) scan_en
set scan(swap) {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan(chains) {
  link_clk {scan_in[0] scan_out[0]}
  emu_clk  {scan_in[1] scan_out[1]}
  ring_clk {scan_in[2] scan_out[2]}
}
# The synchronizer wrappers name their first register stage1.
set scan(sync_first_stage) {*stage1*}
set scan(column_width) 40.0

# spare cells
# Groups of flow/common/spare_group.txt on regular grids over the top's logic, as regions
# {name x0 y0 x1 y1 columns rows} in microns, those of release 1.2's change. The west column
# (lane registers, crossbar, release logic) runs beside the partitions up to their halo. The east
# column beside them runs on to the north edge and holds the sample bus's port logic. In the
# north strip the sample bus registers sit in the channel below the SRAM rows, and the crossing
# buffers' logic and the emulator side in the band between the rows. The south strip holds SYSREF
# capture and the ring's pins.
set spares(regions) {
  {west_column 4.80 83.78 345.20 2910.26 1 10}
  {east_column 2074.96 83.78 2215.20 3772.44 1 7}
  {north_channel 4.80 2920.26 2074.96 2942.18 5 1}
  {north_band 4.80 3099.15 2074.96 3625.47 5 2}
  {south_strip 4.80 3.78 2215.20 73.78 4 1}
}
set spares(tie_cell) sg13g2_tielo
# the library's fanout limit
set spares(most_loads) 8

# synchronizers
set sync(rtl) [lsort [glob rtl/*.sv]]
set sync(modules) {jrx_sync jrx_sync_clear jrx_reset_sync}
set sync(limit) 20.0
