013 The project's own checks on the final netlists
=================================================

The project's own sign-off checks (``make signoff-scripts``) were run on the
final routed netlists of both levels (``build/jrx_link/final.v`` and
``build/jrx_top/final.v``), with each level's parasitics from its sign-off
run. The first pass showed two faults in the scripts, not in the design.

Flat timing
-----------

The first flat run read the top's constraints as before the clock tree, so
the port budgets counted from an ideal clock against registers 2.4 ns down
the tree::

  func    slow_1p08V_125C      -1.721     -10.318     -1.978  -1207.378  MISS
  u_lane_input.g_lane[7].lane_word[14]$_DFF_PP0_/D   2.43    0.45   -1.98 (VIOLATED)

The script now sets the tree as built before it reads the constraints, as the
sign-off command does. That left shift at the slow corner 1.772 ns short, on
the reset pins: in shift the test_mode bypass takes ``link_rst_n`` to every
register inside the partitions, 8.99 ns from the pin, against the top's
7.5 ns bound. The tester moves the resets only between 40 ns shift cycles,
so the top's constraints now bound them by the shift period in shift.

=======  ================  ==========  ==========  =========
mode     corner            first run   setup WNS   hold WNS
=======  ================  ==========  ==========  =========
func     slow_1p08V_125C   MISS        0.050 ns    0.330 ns
func     fast_1p32V_m40C   MISS        2.658 ns    0.094 ns
mbist    slow_1p08V_125C   MISS        0.050 ns    0.330 ns
mbist    fast_1p32V_m40C   MISS        2.658 ns    0.094 ns
shift    slow_1p08V_125C   MISS        0.258 ns    0.330 ns
shift    fast_1p32V_m40C   MISS        5.032 ns    0.094 ns
=======  ================  ==========  ==========  =========

Power
-----

The power run stopped while reading the activity of the final netlists
(``Error: stoll``): the SRAM model's real-valued variables put words into the
dump that the timer's reader takes for timestamps. The script now hands the
timer a copy of each dump without the real-value lines and fails if it
cannot make one.

==========  ==========  ========  =========
case        cells mW    SRAMs mW  total mW
==========  ==========  ========  =========
workload    158.28      138.18    296.45
idle        8.23        0.00      8.24
one_link    48.04       34.60     82.64
==========  ==========  ========  =========

The idle standard-cell power is 5.2% of full load (limit 15%) and the
one-link total 27.9% (limit 40%). These are estimates at the typical corner,
from activity without cell delays and the SRAM's Liberty power.

Other checks
------------

=====================================  =====================================
check                                  result on the final netlists
=====================================  =====================================
lane pin to deskew write               8 cycles on all 16 lanes, pass
release to crossing-buffer write       9 cycles on all 16 lanes, pass
scan shift                             11 chains of 2370, 906, 191 and
                                       4 x (2200, 204) flops, pass
four-state reset                       every control output known, pass
memory BIST                            all 20 macros, both ports, pass
utilization                            partition 59.4%, top 65.9%
link_clk insertion, slow corner        partition 1.16 to 1.56 ns, top 2.55
                                       to 2.89 ns
clock-pin slew                         no limit set in the constraints
=====================================  =====================================

Not checked here: glitch power, and the skew of the top's registers against
its partitions' registers beyond what flat timing shows.
