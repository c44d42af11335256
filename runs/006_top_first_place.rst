006 First placement of the top level
====================================

The committed top RTL ran through ``make reports-top``: the partition's
views from its placed database (``build/jrx_link/detail_place.odb``),
synthesis with the partitions as black boxes, floorplan, power grid, scan
swap, global placement, scan stitching, detailed placement and the placed
timing of each mode. ``make early-top`` then checked the constraints on the
placed DEF. On 4 threads the views took 3 s, the chain from synthesis to
detailed placement 19 s, each mode report 3 s and the early sign-off 41 s.

Synthesis
---------

At 7.5 ns with the partitions' slow view, synthesis gave 19,412 cells,
3,453 of them registers. Without the 3,263 buffers, the 2 tie cells, the
4 partitions and the 4 SRAMs, the top has 16,139 cells of its own at
``LANE_REACH`` = 16, against the estimate of 16,000.

Floorplan
---------

The partition's LEF is 1709.76 x 676.62 um. The crossbar's bus of 640 bits
on two layers at 0.48 um needs 153.6 um of tracks; at half the tracks
(307.2 um) plus 40 um for pins and halo it sets the west column at 350.40 um.
With the east column of 150 um the core is 2210.40 um wide and the die
2220.00 x 3776.22 um (1.701). The stack of four partitions and three 40 um
channels is 2826.48 um tall, so the north strip takes 862.18 um, of which
the band between the SRAM rows is 538.24 um.

=====  =============================  =========================  =====  ===========
fence  box (um)                       holds                      cells  utilization
=====  =============================  =========================  =====  ===========
west0  4.80-345.20, 73.78-780.40      lanes 0-3, link 0          3,325  21.8%
west1  4.80-345.20, 780.40-1497.02    lanes 4-7, link 1, shared  5,563  35.5%
west2  4.80-345.20, 1497.02-2213.64   lanes 8-11, link 2         4,335  26.0%
west3  4.80-345.20, 2213.64-2920.26   lanes 12-15, link 3        3,382  22.7%
north  4.80-2044.80, 2920.26-3772.44  sample path, BIST          7,992  11.9%
south  4.80-2215.20, 3.78-73.78       ring, SYSREF, test         836    11.6%
=====  =============================  =========================  =====  ===========

Global placement reached an overflow of 0.097 in 155 iterations. After
repair the top holds 16,158 cells, 9,582 buffers and 668 tie cells
(447,317 um2), 13.5% of the core less the macros. The picture
``runs/jrx_top_place.png`` (``make picture-top``) shows the logic of each
link beside its partition, the sample path at the east end of the band
between the SRAM rows, and repeaters only in the east column and the
channels.

The grid passes ``check_power_grid`` for VDD and VSS on the placed
database. The chip taps are on the outermost TopMetal2 straps:

====  =========  ==========================  ==========================
net   layer      north (x, y um)             south (x, y um)
====  =========  ==========================  ==========================
VDD   TopMetal2  379.47, 1104.80, 1830.13    379.47, 1104.80, 1830.13
                 at y = 3754.78              at y = 34.78
VSS   TopMetal2  401.47, 1126.80, 1852.13    401.47, 1126.80, 1852.13
                 at y = 3723.78              at y = 65.78
====  =========  ==========================  ==========================

Repair and legalization
-----------------------

With ``repair_design`` alone, ``func`` and ``mbist`` missed by 3.83 ns
(TNS -82.4 ns): long column nets kept an ``sg13g2_buf_1`` driving 0.46 pF
at a slew of 2.8 ns. Adding ``repair_timing`` made it far worse after
legalization (-13.49 ns, TNS -5,636 ns). The legalizer had moved 1,000 cells by over 30 um, up to
2.8 mm: the resizer puts a new buffer into the fence group of the cell that
it splits off, and the legalizer carried such buffers of the reset and
column nets back into that fence. Every cell now takes the fence that it
stands in before legalization, and the repair runs as ``repair_design``,
``repair_timing``, ``repair_design`` at 80% of the slew and load limits.

=======  ===================  ======================  ===================
mode     repair_design only   with repair_timing      with regrouping
=======  ===================  ======================  ===================
func     -3.827 / -82.410     -13.490 / -5636.5       -0.246 / -0.246
mbist    -3.827 / -82.410     not run                 -0.246 / -0.246
shift    -0.653 / -5.798      not run                 0.923 / 0.000
=======  ===================  ======================  ===================

Figures are setup WNS / TNS in ns at the slow corner: slow_1p08V_125C
Liberty, the partitions by their slow view, wires 11% over the platform's
values, 5% derates, the uncertainties, ideal clocks, scan flops and clock
gates in. The partition's own paths are not in them.

Worst paths
-----------

The worst path runs from the link control in the west column (west1) to the
mark check of the writer at the buffers, in one cycle over about 2.5 mm.
The BIST read captures follow, then the release of the link reset across
the die, the sample bus up the east column (stage 7), the crossbar select
(stage 2) and the distribution registers.

========  ==============================================  ==================================  ===========
slack ns  from                                            to                                  mode
========  ==============================================  ==================================  ===========
-0.246    ``u_link_control.enabled[3]``                   ``u_writer.mark_error``             func, mbist
0.834     SRAM ``B_DOUT``                                 ``u_mbist.b_capture``               mbist
1.038     SRAM ``A_DOUT``                                 ``u_mbist.a_capture``               func
1.163     ``u_link_reset.stage2``                         ``u_mbist`` reset pins              func, mbist
1.660     ``u_link2/smp_valid``                           ``u_writer.g_sample_bus[2]``        func
1.682     ``u_regs.lane_index[63]``                       ``u_crossbar.g_link[3].g_lane[3]``  func
2.366     ``u_link_control.g_distribution[0].restart_q``  ``u_link0/restart``                 func
========  ==============================================  ==================================  ===========

The crossbar's lane data meet with more margin than its select. A copy of
``enabled`` registered beside the writer would take the worst path off the
die's height; ``enabled`` follows the synchronized LINK_ENABLE bits, so
one more cycle of delay there only needs checking against the restart. Hold misses by up to 0.50 ns on the
SRAMs' BIST data inputs, as the SRAMs' hold of about 1 ns leads one to
expect with ideal clocks; that is left to the clock tree and hold repair.

Early sign-off
--------------

``signoff run --early`` on the placed DEF passes ``lock``,
``constrained`` (every crossing bounded in all three modes) and
``exceptions``. ``sdc`` fails on two items that the sign-off configuration
must name: the port B clock ``buffer_b_clk`` has no ``[[timing.clock]]``
entry for its uncertainty, and ``sync_n[3:0]`` have no ``[[timing.port]]``
entry for their 3.0 ns output budget.

Not checked: routing and its overflow, the clock tree, hold repair, and
flat timing across the partitions.
