037 Release 1.4 sign-off from a clean checkout
=============================================

Commit 4e33fec was cloned into an empty folder with an empty build folder
and built and signed off by one command, with only PATH, PDK_ROOT,
FLOW_HOME, PDK, PYTHON_EXE and HOME in the environment:

::

  make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"

It took 77 min 32 s, beside the release checks of run 036 and a CI run on
the same machine. The final DEF files of both levels equal run 036's byte
for byte (partition 31857779, top 3addd7d4), so run 036's release checks,
hand-off check and extra DRC stand for these layouts. The GDS files differ
only as the stream writer's dates do.

::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 31 passed; not applicable: lock, rebuilt, faults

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
  spares                PASS
  summary: 11 passed, 0 failed, 1 with no limit to check

The record check passed at both levels against the figures that run 036
wrote. The lock check had no locked limits beside the clean clone to compare,
so it is not applicable there; it passed at both levels in the project's own
checkout (run 036). clock_slew has no limit in the constraints to check.

The build's release targets rebuilt the earlier layouts from the repository
history and checked them by sha1:

::

  release 1.0: build/release-1.0/tree/build/jrx_link/final.def sha1 4ccbfb98... as released
  release 1.0: build/release-1.0/tree/build/jrx_top/final.def sha1 1cfe7c6a... as released
  release 1.2: build/jrx_link/final.def sha1 f69d40ad... as released
  release 1.2: build/release/jrx_top_1_2/final.def sha1 369c9480... as released
  release 1.3: build/release-1.3/tree/build/jrx_link/final.def sha1 f69d40ad... as released
  release 1.3: build/release-1.3/tree/build/release/jrx_top/final.def sha1 14405c43... as released

`make release-1.1` is not part of `make signoff`; it rebuilt release 1.1 in
the working build (run 036, 6 min 33 s: 9dcfdfc3 and 1cfe7c6a as released).

Figures of this run, equal to run 036's: standard cells at full load
149.18 mW, total 287.34 mW (295.74 mW with typical delays and glitches), idle
3.8%, one link 27.0%; flat timing `func` +0.194 / +0.118 ns, `mbist`
+0.572 ns, `shift` and `capture` +0.760 ns; clock spread at the slow corner
0.164 ns (partition `link_clk`) and 0.159 ns (top `link_clk`).

Not run here: `signoff run --release`, `make check-handoff` and the extra
DRC rules, which ran on run 036's identical layouts at the same commit.
