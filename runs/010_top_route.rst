010 Clock trees and routing of the top level
============================================

The top ran from its placement through the new stages ``cts``,
``global_route``, ``detail_route``, ``eco`` and ``final`` to a GDS with the
routed partition's own layout, against the views of the routed partition
(``build/jrx_link/final.odb`` of 23:51, LEF, three timing views and GDS).
From synthesis to the filled layout the chain takes about 4 minutes on 4
threads, of which detailed routing takes 22 s. The GDS stream takes 9 s and
the hand-off views 19 s.

Clock trees
-----------

The 20 ``link_clk`` gates (four link root gates and 16 lane gates) and the
emulator gate are moved beside their clock pins before the tree is built,
and the tree builder runs with leaves of at most 8 pins and a skew limit of
0.15 ns. It balances each partition's clock pin by the
``max_clock_tree_path`` of the partition's timing view. The stage reads the
same table back from the view and reports the sum against the top's mean
register arrival at the slow corner::

  cts: u_link0/link_clk at 1.107 ns, view insertion 1.173 ns, registers inside at 2.280 ns, top mean 2.291 ns, off by -0.010 ns
  cts: u_link2/link_clk at 1.072 ns, view insertion 1.162 ns, registers inside at 2.234 ns, top mean 2.291 ns, off by -0.057 ns
  cts: u_link3/link_clk at 1.180 ns, view insertion 1.154 ns, registers inside at 2.334 ns, top mean 2.291 ns, off by 0.043 ns
  cts: u_link1/ring_clk at 1.105 ns, view insertion 0.515 ns, registers inside at 1.620 ns, top mean 1.591 ns, off by 0.029 ns

The crossing SRAMs' clock pins, and the inputs of the port B clock muxes,
are taken off the trees before they are built and hung again through a
buffer beside the pins. Tapping the tree net nearest that buffer gave no
lead, because near the SRAMs in the north band the tree only has leaf
nets, and one tap on the emulator gate's output net loaded it with four
long branches and moved every ``emu_clk`` register 1.4 ns later. Each feed
now runs from the tree net whose arrival gives the lead, over a chain of
``sg13g2_buf_8`` 400 um apart on a path that crosses no macro, and its aim
is corrected once by the lead that the first choice gave.

==============  ==========================  ==========================
SRAM            lead at port A (link_clk)   lead at port B in mbist
==============  ==========================  ==========================
g_buffer[0]     0.485 ns                    0.506 ns
g_buffer[1]     0.433 ns                    0.463 ns
g_buffer[2]     -0.006 ns                   0.425 ns
g_buffer[3]     0.259 ns                    0.538 ns
==============  ==========================  ==========================

Port B in ``func`` runs on ``emu_clk`` and leads its registers by -0.04 to
-0.19 ns. The emulator tree is only about 0.6 ns deep behind its gate,
which stands at the east pin, so no net of it arrives early enough, and its
hold into the SRAMs is padded instead. The read in ``func`` has over
16 ns of slack. Port A of ``g_buffer[2]`` gets no lead, since every net of
link gate 2's tree that reaches the north band without crossing a macro
arrives as late as its registers. Both are below the planned 0.5 ns.

Global route
------------

With the partition's adjustments (0.65 on Metal1 and Metal2, 0.5 on
Metal3, 0.15 above) the global route overflowed by 25,300 tracks, 21,164
of them vertical in the west column, where the crossbar's bus needs most
of the Metal2 and Metal4 tracks. The rest lay at the partitions' pin edges,
at the clock root and in the south strip beside ``u_link0``. Each run below
was judged at global route before any detailed routing.

====================================================  ===========  =========
change                                                overflow     setup WNS
                                                      (tracks)     ns, stage end
====================================================  ===========  =========
adjustments 0.65, 0.65, 0.5, 0.15, density 0.55       25,300       0.004 (1)
Metal2 and Metal3 at 0.3, above at 0.1                544          0.631
density 0.45, gates in two columns, diodes after      177          0.790
repair, Metal1 0.5, Metal2 and Metal3 0.25
Metal1 0.4, Metal2 and Metal3 0.2, above 0.05         181          0.791
routability-driven global placement                   14           0.710
Metal3 at 0.1                                         8            0.722
port buffers added (last run)                         11, then 19  0.598
====================================================  ===========  =========

(1) before repair, the run was stopped in its incremental route.

The overflow that is left is one track over the adjusted capacity on each
of 11 to 19 gcell edges, all on Metal1 or Metal3 beside a row end at the
partitions' halo, at a Metal4 supply strap in the north band or at the
clock root, and every such edge still has free tracks. It is not zero, as
the target asks. Detailed routing was started on it, and ended with no
violation.

Detailed route, repair and fill
-------------------------------

The router ended with 0 violations after its third pass, and
``check_antennas`` and the router's check found nothing after the fill.
The 1,149 diodes beside the partitions' inputs and the gates that they
drive are placed after the repairs on the global routes. The repair on
extracted wires added 371 hold buffers, from -0.026 ns to 0.136 ns.

Sign-off timing
---------------

``signoff run signoff/jrx_top.toml --only slack,electrical,clocks`` on the
layout before the port buffers (6 min 42 s)::

  PASS  slack        69 of 69 items passed, 156 s
  FAIL  electrical   27 of 28 items passed, 156 s
          fail port_buffers: 39 ports meet logic with no buffer or pad between: scan_out[2], smp_data[100], ...
  PASS  clocks       33 of 33 items passed, 400 s
  figures: period_ns=7.5 setup_slack_ns=0.22365 hold_slack_ns=0.1008

=======  =====================  =====================  ====================
mode     setup slow (ns)        hold slow (ns)         hold fast (ns)
=======  =====================  =====================  ====================
func     0.224                  0.391                  0.101
mbist    0.224                  0.391                  0.101
shift    0.680                  0.391                  0.101
=======  =====================  =====================  ====================

Clock latency was 2.47 ns, skew 0.263 ns, port skew 0.250 ns and the
largest clock slew 67 ps. The flow's own extraction had read setup 0.36 ns
on the same layout, so the repair on extracted wires now keeps 0.05 ns of
setup in hand. Detailed placement now buffers every port, and the static
test inputs by their own buffer.

==================================  ============  ============
figure                              first route   last run
==================================  ============  ============
global route overflow (tracks)      25,300        19
router violations                   not routed    0
antenna violations                  not routed    0
setup WNS, flow extraction          not routed    0.561 ns
hold WNS, flow extraction           not routed    0.136 ns
==================================  ============  ============

Not checked in this run: flat timing across the partitions (the top is
timed by the partition's views), the kit's extra DRC rules, and the IR
drop, which the whole sign-off run gives.
