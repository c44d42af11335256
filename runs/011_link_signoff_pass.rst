011 Whole sign-off of the partition on the frozen RTL
====================================================

The partition was rebuilt from the frozen RTL (commit 186b411) with
``make route-link gds-link views-link`` in 65 s on 4 threads, and the whole
sign-off was run on it with ``signoff run signoff/jrx_link.toml --record``.
It took 10 minutes, most of it in the DRC deck, and ended::

  PASS  slack        60 of 60 items passed, 42 s
  PASS  routing      6 of 6 items passed, 119 s
  PASS  coverage     3 of 3 items passed, 139 s
  PASS  bench        16 of 16 items passed, 157 s
  PASS  lvs          10 of 10 items passed, 215 s
  PASS  gatesim      24 of 24 items passed, 228 s
  PASS  ir           2 of 2 items passed, 248 s
  PASS  mutants      2 of 2 items passed, 282 s
  PASS  drc          3 of 3 items passed, 590 s
  SIGNOFF PASS jrx_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run wrote its 21 main figures to ``runs/signoff.csv``, so later runs are
held to them. The run before it, on the same layout, failed only because
the pending list still named coverage, mutants and gate-level simulation,
which the testbench now passes (29 of 30 mutants and 19 of 20 control
mutants caught, 100% of the partition's lines and branches covered).

=========================  ======================  =====================
figure                     run 008                 this run
=========================  ======================  =====================
synthesized cells          14,396                  14,484
setup WNS, all modes       1.136 ns                1.689 ns
hold WNS, all corners      0.121 ns                0.119 ns
power, workload            48.8 mW                 47.4 mW
verdict                    SIGNOFF FAIL            SIGNOFF PASS
=========================  ======================  =====================

Not judged here: flat timing of the partition inside the top, which the
project's own script measures, and IR drop with the top's TopMetal2 feed
points, since the run feeds every TopMetal1 supply pin.
