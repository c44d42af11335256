033 Release 1.4 sign-off from a clean checkout
==============================================

One `make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` in a fresh clone
of commit 09c6c20, with an empty build folder, took 66 min 17 s. It built
release 1.3 from the history and checked it, ran both levels' flows from
rtl/, the GDS files and the views, both sign-off runs and every project
script::

  release 1.3: build/release-1.3/tree/build/jrx_link/final.def sha1 f69d40adf7839a585fd6c7d6aada18705d3f6aa3 as released
  release 1.3: build/release-1.3/tree/build/release/jrx_top/final.def sha1 14405c43dd5e4623df0f57e65d776fd5e0a91438 as released
  ...
  SIGNOFF PASS jrx_link: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 31 passed; not applicable: lock, rebuilt, faults
  summary: 11 passed, 0 failed, 1 with no limit to check

Both final DEF files are byte for byte those of run 032's working build
(partition 26153049, top 47720348), and both record checks passed against
the figures that run 032 recorded. The clone had no locked limits beside it,
so lock was not applicable there; it passed at both levels in the project's
checkout (run 032). The top's frozen check held ports, pins, pin order and
outline to release 1.3's DEF at both levels.

A first clean run of commit 4c1ae3b stopped after 5 min 29 s, before any
sign-off: the rule that reads the top's final DEF into the hand-off database
wrote into build/release/jrx_top, which only release 1.3's metal-only change
had made. Commit 09c6c20 makes that folder; no layout changed.

=====================  =================================================
check                  result
=====================  =================================================
frozen                 ports, pins, pin order and outline kept against
                       release 1.3's DEF at both levels
slack                  partition +1.713 / +0.116 ns, top +0.157 /
                       +0.139 ns (setup / hold, worst mode and corner)
flat_timing            PASS: setup +0.157 ns (func, mbist), +1.010 ns
                       (shift); hold +0.107 ns
power                  PASS: full load 281.59 mW, standard cells
                       143.42 mW; idle 3.9% (5.56 mW), one link 27.2%
                       (76.52 mW)
power_glitch           PASS: 289.79 mW with typical delays, standard
                       cells 151.82 mW (+5.9%)
latency                PASS: 8 and 9 cycles on all 16 lanes
mbist                  PASS: 20 macros, 67,597 cycles
scan_shift             PASS: chains of 2372, 906, 194 and 4 x (2210,
                       204) flops; the 248 free spare flip-flops listed
reset_x                PASS
physical               PASS: utilization 63.4% and 66.0%; partition
                       `link_clk` registers at 1.611 to 2.082 ns (slow)
spare cell check       PASS: all 308 and 504 spares free; farthest
                       logic cell 224.5 um (partition) and 345.4 um (top)
                       from a free spare
mutants                partition 29 of 30 and 19 of 20; top 26 of 30 and
                       20 of 20 with the extra bench of the SYSREF modes
=====================  =================================================

Release checks
--------------

- `signoff run --release` at `jrx_link`: PASS, 30 passed, in 16 min 49 s.
- `signoff run --release` at `jrx_top`: FAIL on mutants alone, 30 other checks
  passing, in 28 min 45 s. At a release only the locked testbench counts:
  25 of 30 caught (bar 26), with survivors 22, 24, 28, 29 and 31. The extra
  bench of the SYSREF modes, which catches 24, counts only in a normal run.
- `make check-handoff`: 44 of 50 rows pass. The six rows that fail are
  the partition's slack in every mode at the typical and fast corners:
  setup 37 to 44 ps lower than sign-off's in `func` and `mbist` and 44 to 65
  ps higher in `shift`, hold 40 to 59 ps lower (tolerance 25 ps). The mode
  constraints of the hand-off views are written in one session at the slow
  corner, where the register nearest the mean clock arrival, which each
  port budget takes as its reference, is one behind a new bank gate
  (`u_decimator.kept_samples[49]`). With the partition's gated branches
  the registers now spread over 0.47 ns at the slow corner, against about
  0.2 ns in release 1.3, and that register lies up to 59 ps off the mean at
  the typical and fast corners, where sign-off takes another. The views
  read those rows' slack pessimistically. A session with all three
  corners loaded chose the same register. The views' slow rows and every
  top row pass. Not fixed in this release.
- The kit's extra DRC rules on the top's final GDS
  (signoff/extra/jrx_top.toml, `--only drc`): PASS (3 of 3 items) on this run's GDS in 18 min
  15 s, and on run 032's in 21 min 5 s. The GDS files differ in their
  stamps while their DEF files are equal.
- `make release-1.0 release-1.1 release-1.2` in the same build: release 1.0 (partition 4ccbfb98, top 1cfe7c6a),
  release 1.1 (9dcfdfc3, 1cfe7c6a) and release 1.2 (f69d40ad, 369c9480) all
  rebuilt and checked by sha1, in 19 min 55 s together.

Failed or unchecked
-------------------

- `--release` at the top fails as above; the two new survivors (24 and 31)
  need tests in the locked testbench or its SRAM model.
- `make check-handoff` fails six of the partition's slack rows, as above.
- The density and stricter antenna decks were not run.
- The equivalence of the whole partition and the whole top with release
  1.3 gave no answer (run 032).
