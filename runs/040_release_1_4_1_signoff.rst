040 Release 1.4.1: sign-off from a clean checkout, release checks and hand-off
==============================================================================

One `make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` ran on a fresh
clone of commit 43c1f25 with an empty build folder and an empty home, and
took 81 min 41 s, beside the release checks below in the working build:

::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 31 passed; not applicable: lock, rebuilt, faults
  summary: 12 passed, 0 failed, 1 with no limit to check

Both final DEF files equal the working build's: partition 31857779
(release 1.4's), top 69869eb9. The record check passed at both levels
against the figures of run 039. The build's release target rebuilt
releases 1.0, 1.2 and 1.3 by sha1 (4ccbfb98, 1cfe7c6a, f69d40ad, 369c9480,
14405c43).

Release checks
--------------

On the working build, at the same commit and with the same final DEF files:

::

  signoff run signoff/jrx_link.toml --release   SIGNOFF PASS jrx_link: 31 passed (16 min 55 s)
  signoff run signoff/jrx_top.toml --release    SIGNOFF PASS jrx_top: 32 passed (24 min 27 s)
  signoff run signoff/extra/jrx_top.toml --only drc
    PASS  drc  3 of 3 items passed: ran 862 KLayout rules, 0 violations (17 min 35 s)

The lock check passed at both levels there, the locked testbench included
(3 of 3 items). With the testbench alone the release draw's mutants were
caught 27 of 30 and 20 of 20 at the top, 29 of 30 and 19 of 20 at the
partition. Coverage: top 99.85% of lines and 99.35% of branches, partition
100% and 99.74%.

`make check-handoff` in the clean tree, after its sign-off (9 min 47 s):

::

  handoff: jrx_top liberty/func/slow: pass, read and linked; 296 arcs of 37 ports, worst gap +16.4 ps
    (output sync_n[3] link_clk 0.3294:0.3 rise max)
  handoff: jrx_top slack/func/slow: pass, setup 0.2595 against 0.2595 ns (+0.0 ps), hold 0.3910 against
    0.3910 ns (+0.0 ps), 0 drivers without parasitics, 504 unconnected outputs, 9 s
  handoff: 92 checks, 0 failed, report build/release/handoff/check_handoff.rpt

On release 1.4 the same Liberty rows had missed `sync_n[2]` and `sync_n[3]`
at 0.3 pF by 56 to 139 ps (run 036).

Earlier releases, in a build of their own with release.mk as at commit
7e4be2e, each with `THREADS=4`:

::

  release 1.4: build/release-1.4/tree/build/jrx_link/final.def sha1 31857779... as released   (8 min 51 s)
  release 1.4: build/release-1.4/tree/build/jrx_top/final.def sha1 3addd7d4... as released
  release 1.3: ... f69d40ad... and 14405c43... as released                                  (6 min 55 s)
  release 1.1: ... 9dcfdfc3... and 1cfe7c6a... as released                                  (6 min 40 s)

`make release-1.4` failed as it should with a wrong expected sum for the top
("has sha1 3addd7d4..., not release 1.4's 0000...; the build differs from
the release").

Figures
-------

=====================================  ==================  ==================
figure                                 release 1.4         release 1.4.1
                                       (run 036)           (run 040)
=====================================  ==================  ==================
setup, top, slow corner                +0.195 ns           +0.259 ns
hold, top                              +0.121 ns           +0.134 ns
flat setup, func / mbist / shift       +0.194 / +0.572 /   +0.259 / +0.402 /
                                       +0.760 ns           +0.630 ns
flat hold                              +0.118 ns           +0.136 ns
standard cells at full load            149.18 mW           148.66 mW
clock group at full load               28.42 mW            27.65 mW
total at full load                     287.34 mW           286.83 mW
total with typical delays              295.74 mW           295.12 mW
idle, share of full load               3.8%                4.4%
one link, share of full load           27.0%               27.3%
IR drop, top, VDD / VSS                1.04% / 0.99%       1.01% / 1.00%
`link_clk` spread, top, slow corner    0.159 ns            0.149 ns
`emu_clk` / `ring_clk` spread          0.075 / 0.018 ns    0.057 / 0.016 ns
port buffer distance, top              380.16 um           12.90 um
crossing SRAM leads (flow)             0.44 to 0.98 ns     0.483 to 0.519 ns
hold cells ahead of the SRAM inputs    199                 363
synchronizer stage distance, top       9.54 um             9.48 um
top cells placed                       31,264              31,642
spare reach, top                       344.4 um            343.1 um
=====================================  ==================  ==================

The partition's figures are release 1.4's, since its layout is.

The flat timing script reads both final netlists and the sign-off
parasitics of each level in every mode; the head of its `mbist` session at
the slow corner:

::

  read build/jrx_link/final.v generated-by: unknown
  read build/jrx_top/final.v generated-by: unknown
  read build/signoff/jrx_top/parasitics/slow_1p08V_125C.spef generated-by: unknown
  read build/signoff/jrx_link/parasitics/slow_1p08V_125C.spef generated-by: unknown
  read sdc/jrx_top.sdc generated-by: unknown

  mode     corner            setup WNS   setup TNS   hold WNS   hold TNS  unannotated  unconnected  open gates  result
  mbist    slow_1p08V_125C       0.402       0.000      0.372      0.000            0         1736         165  pass

The partition's parasitics are read once for each of its four instances;
the session prints the file once, and the report's count of drivers without
parasitics is 0.

The final global route of the top left one gcell edge on Metal5 one track
over its adjusted capacity, with free tracks ("1 gcell edges exceed the
adjusted capacity by 1 tracks; all have free tracks"), as release 1.4's
rebuilt top does too; detailed routing and sign-off's routing check are
clean.

Not run
-------

Density and the stricter antenna deck; `make correlation` on these
layouts; flow seeds.
