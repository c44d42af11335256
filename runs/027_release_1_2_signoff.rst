027 Release 1.2 sign-off from a clean checkout
==============================================

One `make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` in a fresh clone
of commit c9fc128, with an empty build folder, took 65 min 5 s. It built
release 1.0 from the history and checked it, ran the partition's flow from
rtl/, the top's spare cell change, the GDS files and the views, both sign-off
runs and every project script::

  release 1.0: build/release-1.0/tree/build/jrx_link/final.def sha1 4ccbfb983f73ffaa1c4b4872d9a18c3ff8c81436 as released
  release 1.0: build/release-1.0/tree/build/jrx_top/final.def sha1 1cfe7c6a7a40d24785bb0121d43fc6ae1d4bb743 as released
  eco: 648 cells added, 0 removed, 0 resized, 0 moved, 144 nets routed again
  SIGNOFF PASS jrx_link: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 31 passed; not applicable: lock, rebuilt, faults
  summary: 13 passed, 0 failed, 1 with no limit to check

Both final DEF files are byte for byte run 026's (partition f69d40ad, top
369c9480), so every figure of run 026 stands for this run, and both record
checks passed against the figures that run 026 recorded. The clone had no
locked limits beside it, so lock was not applicable there; `signoff run
--only lock` passed at both levels in the project's checkout of the same
commit. clock_slew has no limit in the constraints, as in the earlier
releases.

A first clean run, on commit 2e0aeb5, was stopped during the top's sign-off
after CI failed on that commit: the placed partition's layout check found
the spare cells' supply pins on no net, because only the clock tree stage
joined them, and the floorplan check failed the starting utilization of the
release 1.1 netlist in the frozen outline (55.46% against 54%) and counted
the 44 spare flip-flops as unchained scan flops. Commit c9fc128 joins the
spares to the supplies in their own stage, which leaves the final layout as
it was, holds a frozen core to its rows and reports the utilization, and
counts the spare flip-flops apart. `.ci/run` in a fresh clone of c9fc128 with
an empty HOME: "5 passed, 0 failed" in 13 min 31 s.

`signoff run --release` on that build: partition SIGNOFF PASS (30 checks,
12 min 55 s), then top SIGNOFF PASS (31 checks, 22 min 0 s). `make
check-handoff` on that build: 50 checks, 0 failed. `make spare-table` on that
build left doc/integration.rst unchanged, so the committed table is this
run's.

The kit's extra DRC rules (signoff/extra/jrx_top.toml, `--only drc`) on the
top's final GDS of run 026, which equals this run's record by record apart
from the GDS date fields. It ran in the clean build, at -j 2, in 57 min
10 s::

  PASS  drc          3 of 3 items passed, 3428 s
          note: black boxes, not checked inside: jrx_link (passed in build/release_link/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

It ran 862 rules with no marker, and the GDS held every shape of the
database. A first attempt in the working build started before the
partition's sign-off report existed, so it checked inside the partitions
too, and it was stopped after 2 h 47 min with the extra deck still running
and no result. The partitions run the extra rules in their own whole runs.
Density rules and the stricter antenna deck were not run.

=====================  =================================================
check                  result
=====================  =================================================
spare cell check       PASS: 22 and 36 groups, every input tied, no
                       output loaded, farthest logic cell 225.0 um
                       (partition) and 344.5 um (top) from a spare
grid                   PASS: VDD 2835 and VSS 3035 shapes as in 1.0
clock_views            PASS: largest difference 0.106 ns (tolerance
                       0.12 ns)
scan_shift             PASS: 11 chains, 13,115 flops chained, the 248
                       spare flip-flops listed off the chains
latency                PASS: 8 and 9 cycles on all 16 lanes
mbist                  PASS: 20 macros, 67,597 cycles
reset_x                PASS
power, power_glitch    PASS: 306.39 mW, 315.13 mW with delays, idle
                       4.8%, one link 27.8%
physical               PASS: utilization 63.0% and 66.1%
flat_timing            PASS: setup +0.350 ns, hold +0.119 ns
hand-off check         50 of 50 rows
=====================  =================================================
