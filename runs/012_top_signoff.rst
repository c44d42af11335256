012 Whole sign-off of the top level
===================================

The routed top (layout of the flow at commit 0529c85, RTL frozen at
186b411, the routed partition's views and GDS) was run through the whole
sign-off with the six chip taps a rail as power sources. The run ended
``SIGNOFF FAIL`` with three checks failing and every other check passing::

  PASS  bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
        crossings, placement, macros, grid, routing, antenna, power, drc,
        corners, parasitics, slack, clocks, sdc, constrained, exceptions,
        levels, goals
  FAIL  ir           drop/VSS: 1.3642 % (at most 1.3), 16.4 mV at clkbuf_leaf_1_link_clk (339.12, 1644.69)
  ERROR lvs          inside/jrx_link: nothing shows that this macro is clean
  FAIL  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer12982/A 2.561 ns (at most 2.507)

The LVS item was read before the partition's own passing run (011) had
finished. ``signoff run signoff/jrx_top.toml --only lvs`` on the same layout
afterwards passed 11 of 11 items in 506 s. The IR drop and the four slew
pins stand in signoff/pending with these figures.

==================================  =========================
figure                              this run
==================================  =========================
setup WNS, func and mbist, slow     +0.144 ns
setup WNS, shift, slow              +0.257 ns
hold WNS, every mode, fast          +0.119 ns
static IR drop, VDD and VSS         VSS 1.364% (limit 1.3%)
power, workload, typical            245.4 mW (195.9 mW in SRAMs)
synthesized cells                   19,390 (15,950 logic)
placed cells                        31,167
cells of every level                71,146
==================================  =========================

The drop peaks in the west column at the height of ``u_link1`` and
``u_link2``, the farthest point from the north and south taps, where the
TopMetal1 straps join the rails through via stacks on only one pair in four
to keep the crossbar's Metal2 and Metal4 tracks free. The four slew pins
lie on two chains of repair buffers strung by the repair on extracted wires.
Neither was fixed in this session.
