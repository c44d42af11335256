044 Release 1.6: sign-off from a clean checkout, release checks and hand-off
============================================================================

Record runs
-----------

The aligner's second history word is gone, so the partition's figures moved
more than the record check allows. On the working build of run 043 (final
DEF files f839fb01 and e61518ec):

::

  signoff run signoff/jrx_link.toml -j 6 --record   SIGNOFF PASS jrx_link: 30 passed
  signoff run signoff/jrx_top.toml -j 6 --record    SIGNOFF PASS jrx_top: 32 passed (faults 5 of 5)

  figure                    release 1.5    release 1.6
  jrx_link timed_endpoints  31017          29577      (-4.6%)
  jrx_link wire_length_um   1.11455e+06    1.15701e+06 (+3.8%)
  jrx_link power_mw         46.4432        45.3131    (-2.4%)
  jrx_link synth_cells      16918          16777
  jrx_link setup_slack_ns   1.58566        1.52656
  jrx_top setup_slack_ns    0.228176       0.19879
  jrx_top hold_slack_ns     0.136708       0.140602
  jrx_top power_mw          237.125        232.998    (-1.7%)

runs/signoff.csv holds these figures (commits 49c5016 and 3a0434d).
`signoff run --release` refuses `--record` ("CI and releases compare figures
with the record; write it in a run of your own").

Clean checkout
--------------

Two clean runs did not finish. The first, on a clone of 73520cb, had been
started before the record runs and was stopped once the partition's
figures were seen to fail the record check. The second, on a clone of
49c5016, was killed by the kernel's memory limit in the top's routed repair
("Out of memory: Killed process 12376 (laypnr)"), beside the top's record
run and the extra DRC. The OOM scores of the later side runs were raised so
that the clean run would outlive them. The extra DRC's largest piece was
killed the same way at the same time, and that run was started again.

The third, `make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` on a
fresh clone of commit 155b458, with an empty build folder and an empty
home, ended as below in 148 min 53 s:

::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 32 passed; not applicable: lock, rebuilt
  PASS  faults       5 of 5 items passed, 586 s
  PASS  record       23 of 23 items passed, 0 s
  summary: 13 passed, 0 failed, 1 with no limit to check

Both final DEF files equal run 043's: partition f839fb01, top e61518ec.
The record check passed at both levels. The build's release target rebuilt
release 1.3 by sha1. Every project script passed, among them:

::

  limits: pin to deskew write 8 cycles on every bit's path and release to buffer write 9 cycles (word 0 at 8), equal on all lanes
  latency: PASS
  reset domains: pass, 3398 flip-flops and 30940 paths checked
  workload 143.73 mW cells, 138.18 mW SRAMs, 281.90 mW; with delays 152.54, 138.09, 290.62 mW
  idle standard-cell power / full load: 4.2% (limit 15%); one-link total power / full load: 27.4% (limit 40%)
  flat: func slow setup 0.197, shift slow setup 1.042, fast hold 0.133 ns
  mbist_done 1, mbist_fail 0, 67597 link cycles (expected 67584)
  port_buffers: jrx_top, 824 port buffers, largest distance 13.92 um (lane_data[332]), 0 over 16.00 um

Release checks
--------------

On the working build, at the build inputs of 155b458 and with the same final
DEF files:

::

  signoff run signoff/jrx_link.toml -j 4 --release   SIGNOFF PASS jrx_link: 31 passed (30 min)
  signoff run signoff/jrx_top.toml -j 4 --release    SIGNOFF PASS jrx_top: 33 passed (64 min 44 s)
  signoff run signoff/extra/jrx_top.toml --only drc -j 4
    PASS  drc  3 of 3 items passed: ran 862 KLayout rules, 0 violations (28 min 16 s)

The lock check passed at both levels. With the testbench alone the release
draw's mutants were caught 29 of 30 and 19 of 20 at the partition
(survivors 22 and control 92, as in release 1.5) and 27 of 30 and 19 of 20
at the top (survivors 16, 23 and 30, and control 107). Mutant 1 of the top's
draw, which the top's record run left alive with the earlier testbench, is caught by the
startup test's new fill bound (design review, row L30); mutant 30 is argued
equivalent at the ports (row L31). Coverage: partition 100% of lines and
99.74% of branches, top 99.85% and 99.37%.

The extra DRC ran the kit's extra rules on the top's final GDS in six pieces
on four cores. Its first run, beside the clean run, lost its largest piece
to the memory limit after 1 h 44 min; a run on two cores took the whole
deck as one piece and was stopped; the run above followed with more memory
free. Release 1.5's run of the same deck (run 042) had not ended after
3 h 51 min.

Hand-off
--------

`make check-handoff` in the clean tree, after its sign-off (15 min 52 s):

::

  handoff: jrx_top slack/func/slow: pass, setup 0.1988 against 0.1988 ns (+0.0 ps), hold 0.4268 against 0.4268 ns (+0.0 ps)
  handoff: 92 checks, 0 failed, report build/release/handoff/check_handoff.rpt

The top's Liberty arcs lie within 19.2 ps of the routed top at 0.3 pF.

CI
--

`.ci/run` on a fresh clone of 289f362 with an empty home: "5 passed, 0
failed" (30 min 53 s, beside the top's release run and the clean run).

Not run
-------

The density and stricter antenna decks, `make correlation`, a seed sweep of
the flow, and equivalence of the whole partition or top with release 1.5.
