# Release 1.3 logic from spare cells

# The change is built in parts, and each part takes the free spare group nearest to the centre of
# its anchors: cells of the released layout, or PART/CELL for a cell that an earlier part took. A
# connection is {cell pin net}, where the cell is one of the group's (flop_0, inv_1, see
# flow/common/spare_group.txt) or a cell of the released layout, and the net is one of the layout
# or a new one (eco_*). The stage joins the clock, reset and scan pins of each flip-flop itself:
# the clock from the nearest leaf of its clock's tree, the reset from the tree that resets the
# part's reset cell, and scan ahead of the nearest flop of its clock's chain.
#
# Every part takes at most one flip-flop, one NAND2 and one inverter from a group, the kinds that a
# group holds two of, and nothing else. So every kind keeps a free spare in every group, and the
# reach of the free spares stays that of release 1.2 (plan, section Spare cells). The logic is
# therefore built of NAND2 and inverters alone.

# ring input gated until a gap is seen out of reset
# ring_in_valid's D pin takes ring_din_valid through the input buffer and two hold buffers
# (net16705). The gate reads that net, and the gap register's next state as well, so that both see
# what the input register takes. The next state of the gap register, seen OR NOT valid, is
# NAND(NOT seen, valid), from a second group.
set patch(ring_gap) {
  anchors {ring_in_valid$_DFF_PP0_ hold16709}
  clock ring_clk
  reset_cell ring_in_valid$_DFF_PP0_
  connections {
    {flop_0 Q eco_ring_gap_seen}
    {flop_0 D eco_ring_gap_next}
    {nand2_0 A net16705}
    {nand2_0 B eco_ring_gap_seen}
    {nand2_0 Y eco_ring_in_valid_n}
    {inv_0 A eco_ring_in_valid_n}
    {inv_0 Y eco_ring_in_valid_next}
    {ring_in_valid$_DFF_PP0_ D eco_ring_in_valid_next}
  }
}

# SYNC_LOST onto STATUS bit 6
# _01452_ is the inverse of read data bit 6 into the node's dout[6] (a21oi _17346_, read by o21ai
# _17350_). Bit 6 of STATUS read 0 so far, so the new bit joins it there as the inverse of
# (address 0x20 AND SYNC_LOST).
set patch(status_read) {
  anchors {_17350_ _17346_}
  connections {
    {nand2_0 A _01452_}
    {nand2_0 B eco_status_sync_lost_n}
    {nand2_0 Y eco_read_bit6}
    {inv_0 A eco_read_bit6}
    {inv_0 Y eco_read_bit6_n}
    {_17350_ A2 eco_read_bit6_n}
  }
}

# SYNC_LOST's second synchronizer stage and its address decode
# net7541 decodes reg_address 0x20 (buffer fanout7544).
set patch(status_sync) {
  anchors {fanout7544 status_read/nand2_0}
  clock ring_clk
  reset_cell ring_in_valid$_DFF_PP0_
  connections {
    {flop_0 D eco_sync_lost_stage1}
    {flop_0 Q eco_sync_lost_sync}
    {nand2_0 A net7541}
    {nand2_0 B eco_sync_lost_sync}
    {nand2_0 Y eco_status_sync_lost_n}
  }
}

# next state of the gap register
set patch(ring_gap_next) {
  anchors {ring_gap/flop_0}
  connections {
    {inv_0 A eco_ring_gap_seen}
    {inv_0 Y eco_ring_gap_seen_n}
    {nand2_0 A net16705}
    {nand2_0 B eco_ring_gap_seen_n}
    {nand2_0 Y eco_ring_gap_next}
  }
}

# record of a lost code-group sync
# _12619_ is the inverse of restart_start, the OR of config_load and cgs_lost (a21oi _28513_), and
# net8284 is the inverse of config_load (buffer fanout8287, which also feeds the configuration
# copy). The register takes (itself OR restart_start) AND NOT config_load, which equals (itself OR
# cgs_lost) AND NOT config_load. This part forms itself OR restart_start. The first flip-flop of the
# group nearest to this logic has its D pin hemmed in by the released wires, so the second is used.
set patch(sync_lost) {
  anchors {_28513_ load_slew7867}
  clock link_clk
  reset_cell u_link_control.sync_released$_DFF_PP0_
  connections {
    {flop_1 Q eco_sync_lost}
    {flop_1 D eco_sync_lost_next}
    {inv_0 A eco_sync_lost}
    {inv_0 Y eco_sync_lost_n}
    {nand2_0 A eco_sync_lost_n}
    {nand2_0 B _12619_}
    {nand2_0 Y eco_sync_lost_kept}
  }
}

# the AND with NOT config_load
set patch(sync_lost_next) {
  anchors {fanout8287 sync_lost/flop_1}
  connections {
    {nand2_0 A eco_sync_lost_kept}
    {nand2_0 B net8284}
    {nand2_0 Y eco_sync_lost_next_n}
    {inv_1 A eco_sync_lost_next_n}
    {inv_1 Y eco_sync_lost_next}
  }
}

# SYNC_LOST's first synchronizer stage, near the second
# It goes ahead of the second stage on the scan chain. Ahead of the nearest chain flop of the ring
# logic, 455 um away, its scan path held only 0.066 ns at the fast corner, since its clock leaf lies
# in the west column. The group's second flip-flop is used, as in group 02.
set patch(sync_stage1) {
  anchors {status_sync/flop_0}
  scan_ahead_of status_sync/flop_0
  clock ring_clk
  reset_cell ring_in_valid$_DFF_PP0_
  connections {
    {flop_1 D eco_sync_lost}
    {flop_1 Q eco_sync_lost_stage1}
  }
}

set patch(parts) {ring_gap status_read status_sync ring_gap_next sync_lost sync_lost_next sync_stage1}

# scan chains of the top's own registers by clock: scan input and scan output ports
set patch(chains) {link_clk {scan_in[0] scan_out[0]} ring_clk {scan_in[2] scan_out[2]}}
