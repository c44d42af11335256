014 Sign-off pass of the top level
==================================

The top's whole sign-off failed twice before this run. The second of those
runs is recorded in run 012. The fixes below went into one rebuild of the
top from synthesis, on the RTL as committed at 94e23c3 and the routed
partition's views and GDS of its passing run 011. The rebuild to the
filled layout, the GDS and the views took about 8 minutes on 4 threads,
and the whole sign-off 21 min 32 s with ``-j 4``.

Causes and fixes
----------------

The first whole run found 503 crossings in ``func`` and 367 in ``mbist``
with no entry. They are listed by scheme with their reasons in
signoff/jrx_top.toml, and the crossings check passes 16 of 16 items.

The same run found two ``TM2.bR`` markers at (1192.80, 1504.03) and
(1192.80, 1510.53). The grid generator repairs the channel between
``u_link1`` and ``u_link2`` with a 2 um TopMetal2 strap, 4.5 um from the
20 um straps on both sides, where the rule asks for 5 um beside a wide
line. The grid stage now takes that strap out with the TopMetal1 and
Metal4 stubs under it and their 211 vias. The channel's rows run on into
the columns, whose grid feeds their rails, and both supplies stay in one
piece (``PSM-0040``).

The VSS drop of 1.364% in run 012 lay in the west column at the middle of
the die. TopMetal2 runs east to west, so that current comes down the
columns' TopMetal1 alone, and the taps in the middle of each edge first had
to run along the edge straps. The grid stage now puts the three taps of
each edge above the columns, two over the west column and one over the
east column by their widths, and ``check_taps.py`` holds the
configuration's power sources to the file that it writes. It failed with
exit 1 on the configuration before its ``[power]`` section existed. With
run 012's layout and the new taps, ``--only power,ir`` read 1.043% on VDD
and 1.186% on VSS.

The four slew pins of run 012 lay on the ``scan_en`` tree, where an
``sg13g2_inv_1`` drove 1 mm of wire (0.34 pF, 2.0 kOhm in the sign-off
extraction). The flow's timer holds that net constant in every mode and
gave it no slew, so no repair saw it. ``repair_design`` now takes in the
static inputs' nets (``-case_ports``) at every stage, and the repair on
extracted wires runs it before and after its setup and hold repair, aiming
at 0.2 ns of setup, since the sign-off extraction had read setup 0.14 ns
worse than the flow's own. Global routing keeps 10% of Metal2 free.

Result
------

::

  PASS  electrical   28 of 28 items passed, 350 s
  PASS  slack        69 of 69 items passed, 351 s
  PASS  lvs          11 of 11 items passed, 628 s
  PASS  drc          3 of 3 items passed, 866 s
  PASS  ir           2 of 2 items passed, 961 s
  SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=======  ===============  ==============  ==============
mode     setup, slow      hold, slow      hold, fast
=======  ===============  ==============  ==============
func     +0.328 ns        +0.413 ns       +0.127 ns
mbist    +0.328 ns        +0.413 ns       +0.127 ns
shift    +0.628 ns        +0.413 ns       +0.127 ns
=======  ===============  ==============  ==============

No TNS is left in any mode at any corner. Setup at the fast corner is at
least 2.686 ns.

=================================  ==================  ==================
figure                             run 012             this run
=================================  ==================  ==================
static IR drop, VDD                1.215% (14.6 mV)    1.031% (12.4 mV)
static IR drop, VSS                1.364% (16.4 mV)    1.131% (13.6 mV)
slew pins over the limit           4                   0
router violations, DRC markers     0, 0                0, 0
antenna violations                 0                   0
setup WNS, slow                    +0.144 ns           +0.328 ns
hold WNS, fast                     +0.119 ns           +0.127 ns
clock latency, link_clk            not read            2.56 ns
clock skew, port skew              not read            0.280, 0.254 ns
largest clock slew                 not read            63 ps
power, workload                    245.4 mW            245.7 mW
placed cells, cell area            31,167              31,967, 494,624 um2
utilisation (cells and macros)     not read            66.1%
=================================  ==================  ==================

In the flow, the partitions' registers meet the top's mean ``link_clk``
arrival within 0.08 ns and their ``ring_clk`` registers within 0.06 ns at
the slow corner, from the views' insertion delays of 1.43 and 0.54 ns. The
crossing SRAMs lead their registers by 0.29 to 0.55 ns at port A and by
0.30 to 0.74 ns at port B in ``mbist``. Port B in ``func`` lags the
emulator registers by 0.05 to 0.19 ns, since the emulator tree behind its
gate at the east pin is too short to lead it, and its hold is padded.

Open
----

The global route of this layout still exceeds the adjusted capacity by 35
tracks on single gcell edges (30 on Metal2, mostly beside the west
column's halo and at the clock root), with free tracks on every such edge.
Detailed routing was started on it and ended with no violation, against
the target of no overflow before detailed routing. Port A of
``g_buffer[2]`` leads by 0.29 ns, and port B in ``func`` lags, both short
of the planned 0.5 ns. Not run: flat timing across the levels (the top is
timed by the partition's views), the kit's extra DRC rules, and the
stricter antenna deck for a hardened block's pins.
