008 Hold into the SRAMs on the routed partition
===============================================

In run 007 the repair on estimated wires kept 0.1 ns of hold at every end,
but after extraction the SRAMs' inputs had only 0.041 ns at the fast corner
in the flow's own timing (0.048 ns in the sign-off run)::

  timing: func_fast setup WNS 3.002 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
  eco: setup 1.111 ns and hold 0.041 ns, nothing to repair

The worst ends were the BIST data inputs of ``g_lane[3]`` and ``g_lane[1]``
(``A_BIST_DIN[11]``, ``B_BIST_DIN[11]``), whose short paths lose delay when
the estimate of their wires gives way to the extraction. The repair stage on
the routed layout now keeps 0.08 ns of hold in hand. It added 130 hold
buffers, and the incremental route left no router or antenna violation after
its first pass had found 21::

  eco: setup 1.111 ns and hold 0.041 ns, repairing
  [INFO RSZ-0032] Inserted 130 hold buffers.
  timing: func_fast setup WNS 3.002 ns TNS 0.000 ns, hold WNS 0.120 ns TNS 0.000 ns

The whole flow took 68 s from floorplan to views. One whole sign-off run with
``--record`` took 12 minutes and wrote ``runs/signoff.csv``. Every layout and
timing check passed:

=======  ============  ============  ============  ============
mode     setup slow    hold slow     setup fast    hold fast
=======  ============  ============  ============  ============
func     1.136 ns      0.234 ns      2.995 ns      0.121 ns
mbist    1.136 ns      0.234 ns      2.995 ns      0.121 ns
shift    1.568 ns      0.234 ns      4.780 ns      0.121 ns
=======  ============  ============  ============  ============

=================================  ==============  ==============
figure                             run 007         this run
=================================  ==============  ==============
hold WNS, fast corner              0.048 ns        0.121 ns
setup WNS, slow corner             1.136 ns        1.136 ns
placed cells                       17,907          18,037
cell area                          292,507 um2     293,490 um2
utilization                        59.6%           59.7%
router and DRC violations          0 and 0         0 and 0
static IR drop                     0.088%          0.088%
power                              48.9 mW         48.8 mW
=================================  ==============  ==============

The run ended ``SIGNOFF FAIL`` on the bench alone. Four bench runs fail on
the RTL (align, resets with seeds 3 and 5, mbist), so coverage and mutants
could not run, and the bench's pending row for the ring run no longer has a
failure under it. Gatesim stays open on the partition's row, since the same
runs fail on the synthesized netlist as on the final one.

Not checked: flat timing of the partition inside the top, and the drop with
the partition fed only where the top's TopMetal2 straps cross its TopMetal1
pins.
