030 Release 1.3 sign-off from a clean checkout
==============================================

One `make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` in a fresh clone
of commit d03bfa2, with an empty build folder, took 56 min 49 s. It built
release 1.0 from the history and checked it, ran the partition's flow from
rtl/, the top's spare cell change of release 1.2 and the metal-only change
of release 1.3, the top's synthesis from the 1.3 RTL, the GDS files and the
views, both sign-off runs and every project script::

  release 1.0: build/release-1.0/tree/build/jrx_link/final.def sha1 4ccbfb983f73ffaa1c4b4872d9a18c3ff8c81436 as released
  release 1.0: build/release-1.0/tree/build/jrx_top/final.def sha1 1cfe7c6a7a40d24785bb0121d43fc6ae1d4bb743 as released
  release 1.2: build/jrx_link/final.def sha1 f69d40adf7839a585fd6c7d6aada18705d3f6aa3 as released
  release 1.2: build/release/jrx_top_1_2/final.def sha1 369c94804ff7530d0138434a0e145176d26a480b as released
  metal: part ring_gap group 34 at 1385.8 39.3, 68.3 um from its anchors
  ...
  SIGNOFF PASS jrx_link: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 31 passed; not applicable: lock, rebuilt, faults
  summary: 14 passed, 0 failed, 1 with no limit to check

The partition came out of the flow with release 1.2's DEF, and the top's
final DEF is byte for byte run 028's (sha1 14405c43). Both record checks
passed, the top's against the figures that run 028 recorded. The clone had
no locked limits beside it, so lock was not applicable there; it passed at
both levels in the project's checkout (run 028). clock_slew has no limit in
the constraints, as in the earlier releases.

A first clean run (029), of commit dde144c, ended `SIGNOFF FAIL jrx_top` on
equiv, size and gatesim, each with `files.synth: there is no file
build/jrx_top/synth/jrx_top.v`, and on record for the synthesized cell count
that it could not measure. `make signoff` built no top synthesis, which the
working folder had from an earlier `make synth-top`. Commit d03bfa2 adds
`synth-top` to the sign-off's build targets; the layout is unchanged.

=====================  =================================================
check                  result
=====================  =================================================
frozen (top)           8 items kept against release 1.2's DEF; 0 cells
                       added, removed, resized or moved; 51 nets routed
masks                  PASS: only Metal1 to Metal5 and Via1 to Via4
                       differ from release 1.2's top GDS
spare cell check       PASS: 15 cells in use, 489 free at the top; every
                       free spare tied, no free output loaded; farthest
                       logic cell 225.0 um (partition) and 344.5 um (top)
                       from a free spare
scan_shift             PASS: chains of 2371, 906, 194 and 4 x (2208,
                       204) flops; the 244 free spare flip-flops listed
grid                   PASS: the partition's Metal5 and TopMetal1 supply
                       wiring as in 1.0
clock_views            PASS: largest difference 0.106 ns (tolerance
                       0.12 ns)
latency                PASS: 8 and 9 cycles on all 16 lanes
mbist                  PASS: 20 macros, 67,597 cycles
reset_x                PASS
power, power_glitch    PASS: 306.37 mW, 315.14 mW with delays, idle
                       4.8% (8.13 mW), one link 27.8% (85.17 mW)
physical               PASS: utilization 63.0% and 66.1%; `ring_clk`
                       registers at 1.831 to 1.880 ns (1.2: 1.831 to
                       1.855)
flat_timing            PASS: setup +0.349 ns (func, mbist), +0.983 ns
                       (shift), hold +0.119 ns
hand-off check         50 of 50 rows
=====================  =================================================

`signoff run --release` on that build: partition SIGNOFF PASS (30 checks,
7 min 47 s), then top SIGNOFF PASS (31 checks, 13 min 56 s). `make
check-handoff` on that build: 50 checks, 0 failed, in 4 min 5 s; the models'
arcs lie within 9.4 ps (partition) and 19.4 ps (top) of the levels on their
sign-off parasitics, and the views' slack within 15.8 ps of sign-off. The
spare cell table that scripts/signoff/spares.py writes from this build into
the integration guide equals the committed one.

The kit's extra DRC rules (signoff/extra/jrx_top.toml, `--only drc`) on this
build's final top GDS, after the sign-off, in 16 min 42 s::

  PASS  drc          3 of 3 items passed, 1000 s
          note: black boxes, not checked inside: jrx_link (passed in build/signoff/jrx_link/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

They ran 862 rules with no marker, as on run 028's GDS of the same final DEF.
Density rules and the stricter antenna deck were not run.
