046 Release 1.7: sign-off from a clean checkout, release checks and hand-off
============================================================================

Clean checkout
--------------

`make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` on a fresh clone of
commit ba04398, with an empty build folder and an empty home, ended as
below in 133 min 51 s:

::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 32 passed; not applicable: lock, rebuilt
  PASS  faults       6 of 6 items passed, 530 s
  PASS  record       23 of 23 items passed, 0 s
  summary: 13 passed, 0 failed, 1 with no limit to check

The partition's synthesis and layout came out as release 1.6's (final DEF
f839fb01), and the top's final DEF equals run 045's (de3ef65b). The build's
release target rebuilt release 1.3 by sha1. Every project script passed,
among them:

::

  limits: pin to deskew write 8 cycles on every bit's path and release to buffer write 9 cycles (word 0 at 8), equal on all lanes
  latency: PASS
  reset domains: pass, 3402 flip-flops and 31080 paths checked
  case               cells mW   SRAMs mW   total mW  annotated  estimate
  workload             143.97     138.18     282.14     100.0%  T Z S
  workload, delays     152.63     137.99     290.62     100.0%  T S
  idle standard-cell power / full load: 4.2% (limit 15%), T Z
  one-link total power / full load: 27.3% (limit 40%), T Z S
  mode     corner            setup WNS   setup TNS   hold WNS   hold TNS
  func     slow_1p08V_125C       0.653       0.000      0.349      0.000
  func     fast_1p32V_m40C       2.458       0.000      0.109      0.000
  shift    slow_1p08V_125C       1.089       0.000      0.349      0.000
  mbist_done 1, mbist_fail 0, 67597 link cycles (expected 67584)
  port_buffers: jrx_top, 824 port buffers, largest distance 13.44 um (lane_data[245]), 0 over 16.00 um

Sign-off's slack at the top: setup +0.655 ns (`func`, slow corner,
`u_lane_input.g_lane[12].lane_word[36]` to
`u_crossbar.g_link[0].g_lane[1].lane_word[36]`) and hold +0.130 ns
(`shift`, fast corner, `u_link_control.g_distribution[1].lmfc_q` to
`u_link1/lmfc_pulse`); at the partition +1.527 and +0.150 ns, as in
release 1.6. IR drop at the top 1.18% (VDD) and 1.03% (VSS), at the
partition 0.09% and 0.06%. Clock spread at the slow corner: top `link_clk`
0.171 ns, `emu_clk` 0.064 ns, `ring_clk` 0.035 ns.

The twelve bench runs took 42 s at the top, beyond the bench's 40 s, which
sign-off notes as slowing gatesim and mutants ("the runs took 42 s in all;
over 40 s makes gatesim and mutants slow").

`make report-layout` on the working build, whose final DEF files are the
same, counts 371 hold cells at the partition's SRAM inputs and 418 at the
top's (377 in release 1.6), and puts every synchronizer's stages within
9.54 um (partition) and 9.78 um (top) of each other.

Release checks
--------------

On the working build, at the build inputs of ba04398 and with the same
final DEF files:

::

  signoff run signoff/jrx_link.toml -j 12 --release   SIGNOFF PASS jrx_link: 31 passed (12 min 32 s)
  signoff run signoff/jrx_top.toml -j 4 --release     SIGNOFF PASS jrx_top: 33 passed (55 min 38 s)
  signoff run signoff/extra/jrx_top.toml --only drc -j 4 --out build/so_extra17
    PASS  drc  3 of 3 items passed: ran 862 KLayout rules, no marker (26 min 31 s)

The lock check passed at both levels. With the testbench alone the release
draw's mutants were caught 29 of 30 and 19 of 20 at the partition
(survivor 22 and control 92) and 27 of 30 and 19 of 20 at the top
(survivors 16, 23 and 30, and control 107), the same survivors as release
1.6's, which the design review argues (rows L10, L12, L13, L21, L27 and
L31). Coverage: partition 100% of lines and 99.74% of branches, top
99.85% and 99.37%. The extra DRC ran beside the clean run, with its OOM
score raised, and finished.

In sign-off's run of `+test=align+fill_span+span_disable`, the trials whose
enables fell at the release edge or up to three edges after it are 4 of the
writes that disable every link (3, 1, 0 and 0 at r to r + 3), 7 of those
that disable link 1 (2, 2, 1 and 2) and 4 of the `ring_rst_n` pulses; the
release is 120 edges after `sync_n` rose, as in the simulator.

The stale ILAS fault of release 1.4.1 planted in release 1.7's RTL
(tests/faults/stale_ilas.patch), run in the simulator: the writes 4 to 6
cycles and the losses 14, 15 and 17 cycles before the /R/ fail, as on
release 1.6's RTL.

Hand-off
--------

`make check-handoff` in the clean tree, after its sign-off (15 min 20 s):

::

  handoff: jrx_top slack/func/slow: pass, setup 0.6549 against 0.6549 ns (+0.0 ps), hold 0.3944 against 0.3944 ns (+0.0 ps)
  handoff: jrx_top liberty/func/slow: pass, read and linked; 296 arcs of 37 ports, worst gap +18.7 ps (output ring_dout[7] ring_clk 0.3294:0.3 rise max)
  handoff: 92 checks, 0 failed, report build/release/handoff/check_handoff.rpt

Every slack row equals sign-off's, and the top's Liberty arcs lie within
18.7 ps of the routed top at 0.3 pF.

CI
--

`.ci/run` on a fresh clone of ba04398 with an empty home: "5 passed, 0
failed" (23 min 17 s, beside the top's release run and the clean run). On a
fresh clone of 8c0a243, whose later commits change documents and run
records only: "5 passed, 0 failed" (21 min 51 s).

Not run
-------

The density and stricter antenna decks, `make correlation`, a seed sweep of
the flow, and equivalence of the whole partition or top with release 1.6.
