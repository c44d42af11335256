022 Release sign-off at commit bc5518e
======================================

`make signoff THREADS=4` ran from a fresh clone of commit bc5518e, with an
empty build folder and an empty home directory. It built both levels to GDS
and their views, ran the sign-off command at each level and then every
project script, the delay-annotated power run among them. It took 79 min
46 s (223 min of CPU time). `make handoff` then found every view up to date,
and `make check-handoff`, the kit's extra DRC rules on the top (run 021) and
`signoff run --release` at both levels followed on the same build. The top's
layout came out as step h of run 020, figure for figure.

Sign-off
--------

::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, faults

  signoff jrx_link      SIGNOFF PASS
  signoff jrx_top       SIGNOFF PASS
  latency               PASS
  scan_shift            PASS
  reset_x               PASS
  power                 PASS
  power_glitch          PASS
  mbist                 PASS
  physical              PASS
  flat_timing           PASS
  clock_slew            NOT LIMITED
  summary: 10 passed, 0 failed, 1 with no limit to check

==============================  ==================  ==================  ==============
figure                          jrx_link            jrx_top             run 019
==============================  ==================  ==================  ==============
setup WNS, slow                 +1.689 ns           +0.349 ns           +0.328 ns
hold WNS                        +0.119 ns           +0.131 ns           +0.127 ns
flat setup, hold                +0.350 ns, +0.122 ns                    +0.327, +0.117
static IR drop                  0.078%              VDD 1.040%,         VDD 1.031%,
                                                    VSS 1.174%          VSS 1.131%
cell area                       290,596 um2         488,026 um2         494,624 um2
utilization, routed             59.4%               66.0%               59.4%, 66.0%
wire length                     980,527 um          5,008,317 um        4,987,469 um
==============================  ==================  ==================  ==============

The power script gave 298.79 mW at full load (160.61 mW in standard cells,
138.18 mW in the SRAMs), an idle standard-cell share of 5.1% (8.14 mW) and a
one-link share of 27.9% (83.22 mW), all without cell delays. With the
typical delays of the sign-off parasitics annotated on 98,576 cells,
368,679 paths and 257,879 wires, the same test gave 305.44 mW, 2.2% more,
with the standard cells 4.3% higher. Every figure is an estimate at the
typical corner with the SRAM's Liberty power. In the idle case 196 top
buffers of `link_clk` (2.94 mW), 19 buffers of `emu_clk` ahead of its gate
(0.08 mW) and 207 cells of `ring_clk` (0.56 mW) toggle, and they are counted.

The latency script found 8 cycles from pin to deskew write and 9 from release
to the crossing-buffer write on all 16 lanes. BIST passed on all 20 SRAMs in
67,597 cycles, and the scan script shifted through all 11 chains (2370, 906,
191 and four times 2200 and 204 flops).

Hand-off views
--------------

`make check-handoff` ran 50 checks and failed 12::

  handoff: jrx_link lef/sides: FAIL, 66 east, 228 west; 1 misses: link_rst_n (west) has no side in the plan
  handoff: jrx_top slack/func/slow: FAIL, setup 0.4069 against 0.3494 ns (+57.5 ps), hold 0.4106 against 0.4166 ns (-6.0 ps)
  handoff: 50 checks, 12 failed, report build/handoff/check_handoff.rpt

Every file, LEF pin, supply pin, obstruction, constraint file and Liberty
arc against its own SPEF passed. The pin-side miss was the plan's partition
pin table, which did not name `link_rst_n`. It names it now, on the west edge
where the LEF puts it, and the check run again on the same build with that
plan passed the row (50 checks, 11 failed, all slack rows). The eleven slack
misses lie between 29 and 57 ps of setup, optimistic, in `shift` at the
partition and in every mode but fast `shift` at the top, against a tolerance
of 25 ps. Hold agrees within 8 ps. On the sign-off parasitics the same
netlists and constraints give the sign-off slacks exactly, so the SPEF views,
which rest on the router's extraction, are the cause (tools/README.rst).

Release checks
--------------

`signoff run --release` ran at both levels on the same build, each into a
folder of its own, and every bar passed with nothing pending::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, faults

They took 11 min 28 s and 21 min 48 s. At both levels the command noted
that the kit's extra rules were not run, since a release of over 10,000
cells leaves them out. The partition's non-release runs include them, and
the top's ran in a configuration of their own (run 021).

Open
----

- The hand-off SPEF and Liberty views rest on the router's extraction, and
  the slack misses above stand.
- The top's global route leaves one track over on one gcell edge (run 020).
