017 Hand-off views
==================

`make handoff` now writes the constraints of each mode for both levels
(jrx_link_func.sdc, jrx_link_mbist.sdc and jrx_link_shift.sdc in build/abstract,
and the same three of jrx_top in build/views) beside the GDS, LEF, Liberty,
netlist and SPEF views. Each is written by the timer after it has read the
project's constraints with the mode set and the clock tree built, on the slow
corner's wires. Every port budget then names the register that it counts from,
and the file needs neither the mode variable nor the helper that the project's
constraints source. The constraints that each timing view is made with (one
file a corner, func without set_driving_cell) are now written by the timer as
well. The partition's had been a filtered copy of the source, which an
integrator could not read without that helper. SPEF and constraint files are
now targets of their own, and the view names that the top's flow and the
sign-off configuration read are unchanged.

The top's LEF now has its supply pins on TopMetal2 alone. The top's grid writes
no pins, so the abstract had taken every shape of the grid as pin shapes, the
Metal1 rails and 35 via arrays among them (12,335 shapes in VDD and 12,511 in
VSS). The LEF session now gives each supply net without a pin one pin over its
TopMetal2 straps, 61 of VDD and 60 of VSS. The partition's grid writes its own
TopMetal1 pins, so its LEF is unchanged.

The views were built on the existing layouts at THREADS=4. The work tree held
uncommitted edits of the top's flow scripts (config.tcl and macros.tcl among
them), which change the input sums of every top stage, so a plain
`make handoff` would have run the top again from its floorplan. It was not
run plain. Given every stage database, stage sum, synthesized netlist and both
GDS files with `-o`, make ran only the view steps, in 42 s. The times and SHA-256 sums of those files were the same afterwards.
The partition's Liberty views and LEF came out byte for byte as before, so the
inputs that the top was built and signed off on still hold. The top's Liberty
views also came out byte for byte as before, although their session no longer
reads set_driving_cell, so the router's timing model takes in no driver delay.
Afterwards a plain `make views-link` found the partition's views up to date.
The top's views cannot be shown up to date that way while the edits of its
flow stand, and a `make handoff` from a clean checkout was not run.

The check
---------

`make check-handoff` reads the views as they are, builds nothing, and writes
build/handoff/check_handoff.rpt. It times with OpenROAD's sta, a session for
each file or each mode and corner, and fails on any miss, a missing file, a
failed session or an unparsed line. It took 7.5 minutes at THREADS=4.

==================  ===========================================================
check               what it compares
==================  ===========================================================
files               every view of the level exists, and the GDS has a header
signoff             a sign-off report whose recorded layout, GDS, RTL and
                    constraints are the current files, with SIGNOFF PASS
lef/pins            LEF pins, netlist ports and the interface
                    specification's ports, with their directions
lef/sides           the edge of each pin against the plan's pin tables
                    (section Floorplan), and the lanes' order south to north
lef/supply          supply pins only on the limits' top supply layer
lef/obstructions    the whole outline blocked on Metal1 to the limits' top
                    routing layer (Metal5)
sdc/CORNER, MODE    each constraint file read on the netlist with no warning,
                    no Tcl, and the limits' period of each clock in its mode
liberty/CORNER      the view read and linked in a wrapper, its pins the
                    netlist's, and its arcs against the routed block
slack/MODE/CORNER   worst setup and hold of netlist, SPEF and mode constraints
                    against the sign-off report, every net annotated
==================  ===========================================================

The arcs are compared on a sample: the lowest, middle and highest bit of each
bus and every single-bit port with a clock arc in the view, leaving out the
resets and static test pins, at two points of slew and load (0.174 ns with
0.18 pF and 0.3294 ns with 0.3 pF, both on the views' table axes), rising and
falling, latest and earliest. Both sides take the view's constraints at that
corner with ports started at their clock edge, zero uncertainty and the 5%
derates. The block is timed on its hand-off SPEF file, and the view in a
wrapper that holds it alone. The sign-off command states no tolerance between a
block and its view ('signoff help levels' leaves the block's Liberty against
its layout unjudged). An arc may differ by 1% or 10 ps, whichever is larger:
1% is the command's tolerance on Liberty figures, and 10 ps is a fifth of the
50 ps hold uncertainty of both levels. Worst slack may differ by 25 ps, the
agreement that the command's own notes give between a flow's last slack and
sign-off's.

The interface specification has no pin-side table, so the sides of both levels
come from the plan. Its partition table names groups ("ring, test and clock
pins"), which the check takes as the ports whose names begin with ``ring_``,
the scan, test mode and memory BIST ports, and the ports whose names end in
``_clk``.

The sign-off reports were build/signoff/jrx_link/report.json (SIGNOFF PASS)
and build/signoff_top/report.json (SIGNOFF PASS). build/signoff_link/report.json
is of an older partition layout and is not used. The testbench
(tb/jrx_tb.sv) has changed since both runs. The views do not depend on it, so
the check only notes it.

Results
-------

Of 50 checks, 42 passed and 8 failed. From the report::

  jrx_link  lef/sides         FAIL  66 east, 228 west; 1 misses: link_rst_n (west) has no side in the plan
  jrx_link  liberty/slow      pass  read and linked; 312 arcs of 39 ports, worst gap +7.6 ps (input ring_din[4] ring_clk 0.3294:0.3 rise min)
  jrx_link  slack/shift/slow  FAIL  setup 2.8835 against 2.8460 ns (+37.5 ps), hold 0.2125 against 0.2149 ns (-2.4 ps), 0 drivers without parasitics, 6 s
  jrx_top   lef/sides         pass  133 east, 48 south, 646 west, as the plan gives
  jrx_top   lef/supply        pass  VDD 61 shapes, VSS 60 shapes, all on TopMetal2
  jrx_top   sdc/shift         pass  jrx_top_shift.sdc (shift) read on the netlist in 4 s, clocks buffer_b_clk 40 ns, emu_clk 40 ns, link_clk 40 ns, ring_clk 40 ns
  jrx_top   liberty/slow      pass  read and linked; 296 arcs of 37 ports, worst gap +19.7 ps (output scan_out[1] emu_clk 0.3294:0.3 rise max)
  jrx_top   slack/func/slow   FAIL  setup 0.4360 against 0.3277 ns (+108.3 ps), hold 0.4172 against 0.4130 ns (+4.3 ps), 0 drivers without parasitics, 19 s
  50 checks, 8 failed
  HANDOFF FAIL

==================  ===================  ===================  ==================  ==================
check               jrx_link before      jrx_link after       jrx_top before      jrx_top after
==================  ===================  ===================  ==================  ==================
files               fail, no mode SDC    pass, 15 views       fail, no mode SDC   pass, 15 views
signoff             pass                 pass                 pass                pass
lef/outline, pins   pass                 pass, 294 pins       pass                pass, 827 pins
lef/sides           fail, link_rst_n     fail, link_rst_n     pass                pass
lef/supply          pass                 pass, TopMetal1      fail, 4 layers      pass, TopMetal2
                                                              and 35 vias
lef/obstructions    pass                 pass                 pass                pass
sdc, 6 files        fail, Tcl, missing   pass                 3 pass, 3 missing   pass
liberty, 3 corners  fail, unreadable     pass, within 7.6 ps  pass                pass, within
                    clocks                                                        19.7 ps
slack, 9            fail, missing        6 pass, 3 fail       fail, missing       5 pass, 4 fail
failed checks       20 of 25             4 of 25              14 of 25            4 of 25
==================  ===================  ===================  ==================  ==================

=======  =======  ===============  ===============  ===============  =============
level    mode     corner           hand-off setup   sign-off setup   on sign-off
                                                                     parasitics
=======  =======  ===============  ===============  ===============  =============
link     shift    slow             2.8835 ns        2.8460 ns        +7.1 ps
link     shift    typ              4.4704 ns        4.4194 ns        +5.6 ps
link     shift    fast             5.3576 ns        5.3009 ns        +4.7 ps
top      func     slow             0.4360 ns        0.3277 ns        0.0 ps
top      mbist    slow             0.4360 ns        0.3277 ns        0.0 ps
top      shift    slow             0.7663 ns        0.6284 ns        0.0 ps
top      shift    typ              3.6310 ns        3.5165 ns        0.0 ps
=======  =======  ===============  ===============  ===============  =============

Every hold slack lies within 4.6 ps of sign-off's, and the other setup slacks
within 10.5 ps.

Cause of the slack misses
-------------------------

The setup misses come from the SPEF files, not from the netlists or the mode
constraints. Timed on the sign-off run's own parasitics, the same netlist and
constraints give the top's sign-off slack to the picosecond and the
partition's within 7.1 ps (last column above). The hand-off SPEF files come
from the router's extraction, which reads far less wire resistance than the
sign-off's with the same rules file:

=========  ==================  ==================  ===============
level      resistance, slow    resistance,         capacitance,
           hand-off SPEF       sign-off SPEF       hand-off/sign-off
=========  ==================  ==================  ===============
jrx_link   0.726 MOhm          3.062 MOhm          157.2/152.3 pF
jrx_top    2.834 MOhm          7.861 MOhm          1024.5/1023.0 pF
=========  ==================  ==================  ===============

OpenROAD's extract_parasitics on the partition's final DEF with the platform's
rules gave 3.062 MOhm, as sign-off does, and the router's extraction from its
own database gave 0.726 MOhm with either the platform's or the kit's copy of
the rules, which are the same file. The misses follow the longest wires: the
top's crossbar paths in the west column and the ring-to-link configuration
copy, and the partition's reset tree in shift, where the 7 ns reset bound is
the worst path. The partition's remaining 7.1 ps in shift comes from the mode
constraints' reference pin, which the router's timer chose at the slow corner
and the sign-off run chose again on its own wires.

The timing views carry the same wires. Against the routed block on the
sign-off parasitics, the views' arcs differ by up to 66.4 ps in the partition
(setup at restart, slow) and up to 197.7 ps in the top (ring_dout[0]
clock-to-output at slow, shorter in the view). The check's liberty rows pass
because they compare each view with the extraction it was made from. These
figures are printed in the report's details for information.

Nothing was changed to mend this. A new extraction changes the partition's
Liberty views, which the top's stages take as inputs, so the top would be
built again from synthesis, and the flow's own repair after routing uses the
same extraction.

What failed or went unchecked
-----------------------------

- link_rst_n of the partition has no side in the plan. The LEF has it on the
  west edge with the other resets. The plan's table stays as it is, and the
  miss stays in the check.
- Seven worst-slack rows miss by 37.5 to 137.9 ps, from the SPEF files as
  above.
- The GDS files are checked for their header and, through the sign-off
  report, for their hash only. Their content is the sign-off command's
  (drc, lvs).
- The SPEF files are checked only through timing and annotation. The arcs are
  a sample, and recovery and removal arcs of the resets are not compared.
- The mode constraints' reference pins are chosen at the slow corner, while
  the sign-off run chooses them at each corner.
- Both LEF files block TopMetal1 and TopMetal2 over the whole outline, the
  supply pins included, as the partition's LEF always has. Whether the chip's
  router reaches a pin under an obstruction of its own layer was not tried.

Bad inputs
----------

The check was run once on a copy of the top's views with the LEF pin sysref
moved from the south edge to the west edge (x = 0, y = 1000 um) and a line
appended to jrx_top_func.sdc that names a port sysref_b, which does not exist.
Exactly the two rows failed in addition to the eight above::

  jrx_top   lef/sides         FAIL  133 east, 47 south, 647 west; 1 misses: sysref is on the west edge, the plan gives south
  jrx_top   sdc/func          FAIL  jrx_top_func.sdc (func) read on the netlist in 4 s, clocks buffer_b_clk 20 ns, emu_clk 20 ns, link_clk 7.5 ns, ring_clk 40 ns; 1 timer messages, first: Warning 366: jrx_top_func.sdc line 3508, port 'sysref_b' not found.
  50 checks, 10 failed
  HANDOFF FAIL

The run before `make handoff`, on the views as they were, failed 34 of 50
checks, as the before columns show.
