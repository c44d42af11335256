015 The project's own checks on the signed-off layouts
======================================================

After the top's passing sign-off (run 014), the project's own checks were run
again with ``make -k signoff-scripts`` on the final netlists behind both
passing runs, with the top's parasitics from run 014 and the partition's
from run 011. Every check passed::

  latency: PASS
  scan: PASS
  reset: PASS
  power: PASS
  mbist: PASS
  physical: PASS
  flat: PASS
  clock_slew: NOT LIMITED

=======  ================  ==========  =========
mode     corner            setup WNS   hold WNS
=======  ================  ==========  =========
func     slow_1p08V_125C   0.327 ns    0.351 ns
func     fast_1p32V_m40C   2.688 ns    0.117 ns
mbist    slow_1p08V_125C   0.327 ns    0.351 ns
mbist    fast_1p32V_m40C   2.688 ns    0.117 ns
shift    slow_1p08V_125C   0.630 ns    0.351 ns
shift    fast_1p32V_m40C   5.141 ns    0.117 ns
=======  ================  ==========  =========

=============================  ================  ================
figure                         run 013           this run
=============================  ================  ================
flat setup WNS, slow           0.050 ns          0.327 ns
flat hold WNS, fast            0.094 ns          0.117 ns
full-load power                296.45 mW         296.77 mW
idle standard-cell share       5.2%              5.2%
one-link total share           27.9%             27.8%
top utilization                65.9%             66.0%
=============================  ================  ================

The power figures are estimates at the typical corner, from activity
without cell delays. The constraints set no clock-pin slew limit, so that
script has nothing to check. The checks and the two sign-off runs were made
one by one; a single ``make signoff`` from a clean checkout was not run.
