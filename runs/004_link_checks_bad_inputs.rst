004 Flow checks on bad inputs
=============================

The checks that CI runs after placement were each given a bad input made
from the placed partition of run 002, to see them fail.

A copy of the constraints with ``restart`` misspelt as ``restart_n`` in the
lane group failed the mode report with exit 1::

  report: mode func has 1 untimed endpoints or ports and 1 patterns that match nothing ({get_ports restart_n})

Before this run the report counted only unconstrained endpoints, and the
missing input delay of ``restart`` did not show, since every endpoint that
it reaches is timed from other starts. The report now counts every kind of
untimed endpoint or port that ``check_setup`` finds.

A copy of the placed database with ``g_lane[0].u_deskew.u_sram.u_macro``
unfixed, moved by one database unit and with its ``VSS!`` pin taken off the
net failed the macro and supply check with exit 1::

  failure g_lane\[0\].u_deskew.u_sram.u_macro is PLACED
  failure g_lane\[0\].u_deskew.u_sram.u_macro is off the manufacturing grid
  failure g_lane\[0\].u_deskew.u_sram.u_macro/VSS! is on no supply net of its kind

The floorplan and scan check failed on a rotated SRAM in run 002.

=====================================  ======  =====
check on the misspelt constraints      before  after
=====================================  ======  =====
untimed endpoints or ports counted     0       1
patterns that match nothing            1       1
=====================================  ======  =====

Not tried: a macro that overlaps another, an SRAM out of the core, and a
supply net cut in two, which ``check_power_grid`` judges.
