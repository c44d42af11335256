007 Link partition from clock tree to GDS
=========================================

The partition was carried from detailed placement through the new stages
``cts``, ``global_route``, ``detail_route``, ``eco`` and ``final`` to its
GDS and views (``make route-link gds-link views-link``), from the RTL in the
working tree at the time, which synthesized to 13,833 cells. The whole flow
from floorplan to fillers took 53 s on 4 threads, of which the clock tree
stage took 23 s, global route 11 s and detailed route 9 s. The GDS stream
took 4 s and the three timing views 20 s. The run decided how the deskew
SRAMs get their early clock, and that every repair after the tree must see
all three modes.

SRAM clock
----------

The tree builder was given leaves of at most 8 pins and a skew bound of
100 ps, with the 16 SRAM clock pins taken off ``link_clk``. Its link_clk
tree reached the registers at 0.86 to 0.88 ns at the slow corner, through a
trunk that runs as a single chain from the west pin to the middle of the
core before it splits.

Two ways of clocking the SRAMs early failed. A buffer beside each SRAM's
clock pins, fed from the tree net that came nearest the aim, put the SRAMs
only 0.09 to 0.39 ns ahead of the registers, because the nets early enough
were trunk nets up to 1.2 mm away. A spine of ``sg13g2_buf_8`` repeaters
from the pin along the middle of the band was slower than the tree's own
trunk::

  cts: g_lane\[0\].u_deskew.u_sram.u_macro clocked at 0.892 ns, 0.119 ns ahead of the registers' mean
  cts: g_lane\[1\].u_deskew.u_sram.u_macro clocked at 1.317 ns, -0.307 ns ahead of the registers' mean

The stage now hangs each SRAM's buffer on the nearest net of the trunk's
first split (level 5, nine nets, 139 to 270 um from the buffers) and puts
one stage of ``sg13g2_buf_4`` on every net of that level ahead of the
registers, which delays all registers alike::

  cts: SRAMs lead by -0.019 ns with 0 delay stages
  cts: SRAMs lead by 0.453 ns with 1 delay stages

After extraction the SRAMs lead the registers' mean late arrival by 0.47 to
0.50 ns at the slow corner (0.19 ns at the fast corner). The price is about
0.3 ns of insertion delay: the registers' mean arrival is 1.20 ns at the
slow corner in the sign-off run.

Modes
-----

The first routed trial repaired func alone. In mbist, where ``test_mode``
and ``scan_en`` are free, the reset bypass then missed its 7.0 ns bound,
through a chain of 30 buffers that repair had strung for func::

  Startpoint: link_rst_n (input port clocked by link_clk)
  Endpoint: u_demap.first_samples[60]$_DFF_PP0_
  -1.480   slack (VIOLATED)

and the scan enable tree missed its bound by 3 ps. Every stage after the
tree now loads a scene for each mode and corner (six scenes) and repairs
them together. After that repair at the clock tree stage, mbist met setup
with 0.557 ns at the slow corner.

The repairs' buffers against crosstalk were judged in a private run with
them turned off. Placement took 198 buffers in place of 254, but repair at
global route then added 501 in place of 151, with no gain in slack, so they
stay on.

Sign-off
--------

``signoff run signoff/jrx_link.toml --only slack,electrical,clocks`` passed
60, 28 and 24 items. The whole run took 14 minutes and ended
``SIGNOFF FAIL``. Every layout and timing check passed. Crossings, equiv
and rtl failed for want of configuration entries, which were added and then
passed alone (11, 6 and 6 items). Coverage, mutants and gatesim failed on
the bench, gatesim on the synthesized netlist as well, and record had no
row yet::

  PASS  routing      6 of 6 items passed, 413 s
  PASS  drc          3 of 3 items passed, 653 s
  PASS  ir           2 of 2 items passed, 571 s
  FAIL  gatesim      0 of 2 items passed, 586 s
  FAIL  mutants      0 of 2 items passed, 842 s

=======  ============  ============  ============  ============
mode     setup slow    hold slow     setup fast    hold fast
=======  ============  ============  ============  ============
func     1.136 ns      0.201 ns      2.995 ns      0.048 ns
mbist    1.136 ns      0.201 ns      2.995 ns      0.048 ns
shift    1.568 ns      0.201 ns      4.780 ns      0.048 ns
=======  ============  ============  ============  ============

==============================  ===============  =================
figure                          run 002 (placed)  this run (routed)
==============================  ===============  =================
setup WNS, func, slow           0.084 ns         1.136 ns
hold WNS, every mode            -0.606 ns        0.048 ns
global route overflow           not routed       0
router and DRC violations       not routed       0 and 0
antenna violations              not routed       0
utilization                     58.6%            59.6%
placed cells                    17,023           17,907
link_clk mean arrival, slow     ideal            1.199 ns
clock skew                      ideal            0.169 ns
static IR drop                  not run          0.088% (1.05 mV)
power                           not run          48.9 mW
==============================  ===============  =================

The worst setup path runs from ``mf_cycles`` into
``g_lane[3].u_lane_rx.u_ilas.ilas_error`` (1.11 ns in the flow's own
extraction), and the deskew read data registers follow at 1.51 ns. The worst
hold lies on the SRAMs' BIST data inputs at the fast corner.

Not checked or weak: the ``eco`` stage had nothing to repair, and its repair
branch was tried only in a private run with a larger hold margin (95 hold
buffers, routed with no violation). Hold into the SRAMs came out at 0.048 ns
after extraction, below the 0.1 ns that repair aimed at on estimated wires.
The drop was fed over all of the partition's TopMetal1 pins, not at the
points where the top's TopMetal2 straps will join them. The timing views are
written from the func constraints alone.
