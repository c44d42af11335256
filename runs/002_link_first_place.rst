002 First placement of the link partition
=========================================

The partition's RTL (``rtl/jrx_link.sv`` and its units, with the lane
units taken from the working tree before their own commit) ran through
``make ci-link``: synthesis, floorplan, scan swap, power grid, global
placement, scan stitching, detailed placement, the placed timing in each
mode, the floorplan and scan check and the equivalence check. The whole run
took about 14 s on 4 threads, of which global placement took 2 s.

Synthesis
---------

Synthesis at 7.5 ns gave 14,516 cells, 2,412 of them registers, for
612,738 um2 with the four SRAMs. Without the 714 buffers and 2 tie cells,
13,796 standard cells and the 4 SRAMs remain, against the estimate of
15,000. Synthesis foretold 0.14 ns of slack.

Floorplan
---------

The core is 1700.16 x 669.06 um (177 rows). The synthesized cells
(227,745 um2) and the SRAMs (385,067 um2) fill 53.87% of it, against the
starting target of 54%, since the height is rounded up to a whole row. The
SRAMs stand at x = 278.88 and 1001.76 um, on the south edge (MX) and the
north edge (R0). After scan swap, port buffers, the scan enable tree and
repair, 17,023 instances cover 58.6% of the core.

The layout picture (``runs/jrx_link_place.png``, written by ``make
picture-link`` from the placed DEF) shows the cells packed in
the middle band, between the west edge and the SRAM pins. The west strips
beside the SRAM rows and the band's east end hold few cells.

Placed timing
-------------

Timing is at the slow corner (slow_1p08V_125C Liberty, wires 11% over the
platform's values, 5% derates, uncertainties), with ideal clocks, scan flops
and port buffers in.

=======  ============  ============  ===========
mode     setup WNS ns  setup TNS ns  hold WNS ns
=======  ============  ============  ===========
func     0.084         0.000         -0.606
mbist    0.084         0.000         -0.606
shift    0.971         0.000         -0.606
=======  ============  ============  ===========

The worst setup path in ``func`` and ``mbist`` starts at the input
``mf_cycles[0]``, with its 3.0 ns budget, and runs through 16 gates after
the input buffer into ``g_lane[2].u_lane_rx.u_ilas.ilas_error``. The next
ones end on ``u_ilas.checksum[7]`` and ``[6]`` of every lane (0.74 to
1.13 ns), also from ``mf_cycles``. On the worst one an ``sg13g2_a22oi_1``
drives 0.09 pF of wire with a slew of 1.24 ns. A register for ``mf_cycles`` at the partition's
input, which is constant while ``restart`` is 1, would take this path off
the port budget. The deskew read data registers follow at 1.21 ns.

The hold misses lie on the SRAMs' data inputs (``A_DIN``, 0.93 ns required
against 0.33 ns), as the SRAM's hold of about 1 ns leads one to expect with
ideal clocks. They are left to the clock tree and hold repair, which this
flow does not run yet.

Checks
------

No mode has an unconstrained endpoint or a constraint pattern that matches
nothing. The macros are fixed, on the grid and apart, every supply pin is
on its net and both supplies pass ``check_power_grid``. The floorplan check
passed. Chain 0 holds 2,208 ``link_clk`` flops and ends on
``lane_words[118]``, chain 1 holds 204 ``ring_clk`` flops and ends on
``u_ring_node.dout_valid``. The scan enable reaches its loads through 421
nets of at most 8 loads.

The first equivalence run ended without an answer (exit 2): the reference
reads an x where ``jrx_lane_align`` indexes past the end of ``comma_found``
(synthesis warning SV-276), and no reset was named. With the two resets held
for 8 cycles and x taken as free in the reference, the placed netlist was
proved equal to the RTL with ``scan_en`` at 0.

The floorplan check was then run on a copy of the placed DEF in which
``g_lane[2].u_deskew.u_sram.u_macro`` was turned to R180. It failed with
exit 1::

  check: FAIL g_lane\[2\].u_deskew.u_sram.u_macro on the north row is R180, designed R0
  check: 1 failures

===============================  ===========  ============
figure                           run 001      run 002
                                 (stub)       (partition)
===============================  ===========  ============
cells after synthesis            3,006        14,516
registers                        1,316        2,412
starting utilization             53.81%       53.87%
core height                      510.30 um    669.06 um
setup WNS, func                  1.265 ns     0.084 ns
hold WNS, func                   -0.573 ns    -0.606 ns
===============================  ===========  ============

Not run: clock tree, routing, hold repair, the early sign-off run (its
configuration is not in the repository yet), and the fast corner.
