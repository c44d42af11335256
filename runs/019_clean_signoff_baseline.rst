019 One make signoff from a clean checkout
==========================================

`make signoff THREADS=4` ran once from a fresh clone of commit 574e1a0,
with an empty build folder and an empty home directory. It built the
partition from synthesis to GDS and its views, then the top on those views,
ran the sign-off command at both levels and then every project script. The
whole run took 56 min 55 s (193 min of CPU time). The layouts are those of
runs 011 and 014, rebuilt from the committed files.

Result
------

::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, faults

  signoff jrx_link      SIGNOFF PASS
  signoff jrx_top       SIGNOFF PASS
  latency               PASS
  scan_shift            PASS
  reset_x               PASS
  power                 PASS
  mbist                 PASS
  physical              PASS
  flat_timing           PASS
  clock_slew            NOT LIMITED
  summary: 9 passed, 0 failed, 1 with no limit to check

The rebuilt layouts gave the same figures as the runs that were made one by
one, so the flow repeats exactly at four threads.

==============================  ==============  ==============  ===========
figure                          jrx_link        jrx_top         earlier run
==============================  ==============  ==============  ===========
setup WNS, slow                 +1.689 ns       +0.328 ns       011, 014
hold WNS                        +0.119 ns       +0.127 ns       011, 014
static IR drop                  0.078%          VSS 1.131%,     011, 014
                                                VDD 1.031%
flat setup and hold             +0.327 ns, +0.117 ns            015
idle standard-cell share        5.2% (8.21 mW)                  015
one-link share                  27.8%                           015
die area                        1,156,858 um2   8,383,208 um2   goals met
==============================  ==============  ==============  ===========

The new outline goals of the limits (1,157,000 and 8,384,000 um2) pass at
both levels. The partition's IR drop reads 0.078% here, where run 008 gave
0.088% on an earlier layout.

Open
----

This run signs off the layout of run 014, which still has the two flow
targets that it missed: 35 tracks of global-route overflow and SRAM ports
that lead their registers by less than 0.5 ns. The kit's extra DRC rules ran
on the partition in its whole run (862 rules, no marker) but not on the top,
whose whole run leaves them out.
