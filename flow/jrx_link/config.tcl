# Link partition settings

# floorplan
# The core is as wide as two SRAMs and their gap plus about 274 um of lane logic on the west.
# Its height follows from the starting utilization, counted as the synthesized cells and the
# SRAMs over the core.
set floorplan(site) CoreSite
set floorplan(core_width) 1700.0
set floorplan(utilization) 0.54
# From release 1.2 on, the core keeps release 1.0's 177 rows, which the top's floorplan, its
# routing and its clock tree hold, whatever the synthesized area.
set floorplan(core_rows) 177
set floorplan(margin_x) 4.80
set floorplan(margin_y) 3.78

# macros
set macros(master) RM_IHPSG13_2P_256x32_c2_bm_bist
set macros(gap) 20.0
set macros(halo) 10.0
set macros(north_orientation) R0
set macros(south_orientation) MX

# pins
set pins(layer) Metal3
set pins(least_pitch) 0.84
set pins(most_pitch) 2.52
set pins(west_south) {link_rst_n ring_rst_n ring_din* ring_din_valid test_mode scan_en scan_in* mbist_mode}
# The clocks enter halfway up the west edge, between lanes 1 and 2, so the trees start at the middle.
set pins(west_middle) {link_clk ring_clk}
set pins(west_north) {restart lmfc_pulse release_pulse mf_cycles* decimation* sync_n lanes_ready fill_min* fill_max* ring_dout* ring_dout_valid scan_out* mbist_done mbist_fail}
set pins(lanes) lane_data*
set pins(east) {smp_data* smp_valid smp_mark}
# link_sync_n came after the pins were frozen, and continues the west edge to the north.
set pins(west_added) {link_sync_n}

# routing
set routing(bottom_layer) Metal1
set routing(top_layer) Metal5
set routing(track_pitch_x) 0.48
set routing(track_pitch_y) 0.42
# Global routing keeps more room free on the crowded lower layers, which speeds up the detailed
# route.
set routing(adjustments) {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set routing(antenna_diode) sg13g2_antennanp
set routing(antenna_margin) 30

# power grid
set grid(pin_layer) TopMetal1
set grid(rail_width) 0.44
set grid(top_width) 2.2
set grid(top_pitch) 75.6
set grid(top_offset) 13.6
set grid(metal5_width) 1.6
set grid(metal5_pitch) 100.8
set grid(metal5_offset) 30.0
set grid(sram_width) 2.0
set grid(sram_pitch) 20.0
set grid(sram_offset) 4.0

# spare cells
# Groups of flow/common/spare_group.txt on regular grids over the logic: one column of four in the
# lane logic west of the SRAMs, and nine by two in the band between the SRAM rows, where the lane
# logic runs on into the demapping and decimation in the east. Regions are {name x0 y0 x1 y1
# columns rows} in microns: the west one ends at the SRAMs' halo, the band at the halos of both
# SRAM rows.
set spares(regions) {
  {lane_west 4.80 3.78 268.88 672.84 1 4}
  {band 268.88 150.75 1704.96 525.87 9 2}
}
set spares(tie_cell) sg13g2_tielo
# the library's fanout limit
set spares(most_loads) 8

# global placement
set placement(density) 0.60

# detailed placement
set placement(static_inputs) {test_mode scan_en mbist_mode}
set placement(port_buffer) sg13g2_buf_2

# clock tree
# Leaves drive at most 8 pins, the library's fanout limit. The tree's skew is bounded, because
# the tree builder would otherwise spend skew on the data paths.
set cts(cluster_size) 8
set cts(max_skew) 0.1
# Both roots are sg13g2_buf_8, as in release 1.0, so that the clock pins keep that release's input
# capacitance and insertion, which the top's tree was balanced against.
set cts(root_buffer) sg13g2_buf_8
# With the clock gates of release 1.4 the tree builder chose sg13g2_buf_2 leaves of three or four
# registers, which took 546 leaf buffers where 288 had served and raised the tree's power by a
# quarter. Without the two smallest buffers the leaves fill to the fanout limit again.
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The SRAMs are clocked about 0.5 ns ahead of the mean register arrival, each from a buffer
# beside its clock pins, which stands just clear of the halo, behind a trim cell on the tree's
# trunk. The registers are delayed by whole stages below the trunk when the feeds are too slow,
# and each feed is then trimmed by the masters of its two cells.
set cts(sram_lead) 0.5
set cts(sram_lead_tolerance) 0.05
set cts(sram_buffer) sg13g2_buf_4
set cts(trim_cells) {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set cts(feed_cells) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# The feeds run 200 to 460 um from the trunk to their SRAMs, so a weak buffer on the trunk is
# made strong.
set cts(weak_tap_drivers) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts(tap_driver) sg13g2_buf_16
set cts(sram_buffer_offset) 12.0
set cts(delay_buffer) sg13g2_buf_4
set cts(most_delay_stages) 4

# synchronizers
# The stages of every synchronizer are placed together, at most 20 um apart centre to centre, so
# that the wire between them is no longer than a cell row or two.
set sync(rtl) [lsort [glob rtl/*.sv]]
set sync(modules) {jrx_sync jrx_reset_sync}
set sync(limit) 20.0

# timing repair
# Hold into the SRAMs needs a margin, since their hold spans 1.0 to 1.4 ns with the input slew.
# The setup repair aims at release 1.0's slack. The checkers of the dropped code groups, added in
# release 1.1, hold the longest paths, and a repair to zero left them 0.5 ns short of it.
set repair(setup_margin) 1.6
set repair(hold_margin) 0.1
# On extracted wires the repair keeps about 0.1 ns of hold in hand into the SRAMs, where the
# extraction left 0.04 ns of the 0.1 ns that the repair on estimated wires had kept.
# Sign-off's extraction puts the tree's branches 0.03 to 0.07 ns later than the flow's at the fast
# corner, and not all alike, so the routed repair keeps 0.12 ns of hold. At 0.08 a scan path that
# the flow read at 0.128 ns came to 0.086 ns at sign-off.
set repair(eco_setup_margin) 1.5
set repair(eco_hold_margin) 0.12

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
  ring_clk {scan_in[1] scan_out[1]}
}
# The synchronizer wrappers name their first register stage1.
set scan(sync_first_stage) {*stage1*}
set scan(column_width) 40.0

# reports
set reports(modes) {func mbist shift capture}
