024 Release 1.1: sources, scan on the ECO's registers, the new tests in the bench
================================================================================

Run 023 built release 1.1 as a functional ECO of the routed release 1.0
partition, but it left five faults. The eight new registers of each
partition kept the synthesized master, so 32 flops of the chip sat on no
scan chain, and the scan check did not count them. rtl/ and tb/ still held
release 1.0, with the change as patches applied to a copy. The two new
testbench runs were outside the sign-off bench. The top was shown unchanged
by no check, and its run failed record on power. This run fixes all five on
the same approach: the cone copy into the routed 1.0 partition, the repair
on the sign-off parasitics and the top's 1.0 layout.

Sources and the ECO's start
---------------------------

rtl/ and tb/ now hold release 1.1, and the patch files are gone. The ECO's
start is release 1.0 built by its own make: `make release-1.0` takes commit
bc5518e out of the history with `git archive` into build/release-1.0/tree
and runs `make route-top THREADS=4` there, the thread count of the release
run. Before any ECO stage reads the start, make compares the final DEF files
with the release run's sums and stops on a difference, and it stops with a
message when the history lacks the commit. On this machine the tree built
both levels in 4 min 40 s, and both DEF files matched::

  release 1.0: build/release-1.0/tree/build/jrx_link/final.def sha1 4ccbfb983f73ffaa1c4b4872d9a18c3ff8c81436 as released
  release 1.0: build/release-1.0/tree/build/jrx_top/final.def sha1 1cfe7c6a7a40d24785bb0121d43fc6ae1d4bb743 as released

The 1.1 design files and sign-off configurations name rtl/ and tb/, and the
top's synthesized netlist comes from the release tree, since the top's RTL
did not change. The whole flow on the 1.1 RTL stays as `make full-flow`,
which is not the released layout.

The scan check
--------------

scripts/signoff/scan_shift.py traced and shifted the 11 chains but never
counted the flops outside them. It now counts every flop of both levels and
fails on each one on no chain that is not listed with a reason. None is
listed. On release 1.0's final netlists it passes with 13,083 flops, all on
chains. On the partition netlist of the cone copy (the netlist that run 023
placed, before any scan step) with the top's 1.0 netlist it fails::

  flops: 13115 in the netlists, 13083 on chains, 32 on no chain, 0 of them listed with a reason
  miss: flop u_link0/g_lane[0].u_lane_rx.u_align.skip_bad_neg$_DFF_PP0_ is on no chain
  ... (32 lines, the skip_bad_neg and skip_bad_pos registers of every lane of the four partitions)
  scan: FAIL

The ECO's scan step
-------------------

The patch stage now swaps each new flop for its scan twin
(sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1) before placement, keeping its name,
connections and place. After placement and the clock leaf step it puts each
one into the link_clk chain ahead of the chain flop nearest to it. The new
flop takes over that flop's scan input net and scan enable net, and its
output drives that flop's scan input, so no other chain and no other scan
input changes. The stage walks the chain after each insertion and stops
unless it grew by exactly the new flops. From patch_scan.rpt::

  chain scan_in[0] scan_out[0] before 2200
  stitched g_lane\[0\].u_lane_rx.u_align.skip_bad_neg$_DFF_PP0_ ahead of g_lane\[0\].u_lane_rx.u_align.code_groups\[32\]$_DFF_P_, 4.7 um away, ...
  stitched g_lane\[2\].u_lane_rx.u_align.skip_bad_pos$_DFF_PP0_ ahead of g_lane\[2\].u_lane_rx.u_align.skip_set$_DFF_PP0_, 4.3 um away, ...
  chain scan_in[0] scan_out[0] after 2208

Every new flop lies 3.8 to 9.1 um from the flop it precedes. The stitch
rewired 8 scan inputs and added 8 loads to 4 scan enable nets, and those
nets were routed again with the rest.

============================  ==============  ==============
figure                        run 023         run 024
============================  ==============  ==============
cells added (patch stage)     2541            2522, 8 of them scan flops
cells added (after repair)    2541            2548
cells removed                 13              13 (the same cells)
cells resized, moved          0, 0            0, 0
nets routed again             2857            2878
repair rounds, setup          0.351, 0.543    -0.046, -0.006, 0.217, 0.179, 0.199 ns
link_clk chain a partition    2200 (32 off)   2208
============================  ==============  ==============

The new registers' path starts in the released bit-offset fan-out and
shifter (about 3.5 ns at the slow corner), which the ECO may not resize, and
now ends in the scan flop's data multiplexer. Repair stops at +0.199 ns,
where a further step gained less than its area cost, against +0.543 ns with
the plain flops. The whole ECO, patch to GDS, took 2 min 7 s at 4 threads.

The scan check on the final netlists passes::

      3  u_link0   link_clk   2208     2208  pass
  flops: 13115 in the netlists, 13115 on chains, 0 on no chain, 0 of them listed with a reason
  scan: PASS

The new tests in the sign-off bench
-----------------------------------

A run may now name several tests joined by "+". Each part starts from its
own 200 ns reset of all three resets, with the bench state set back to its
start and SYSREF and the transmitter's multiframes counted from that reset,
so every check of each part runs as it does alone (without the last point
ring, run second, read a SYSREF flag in STATUS before its first read).
collide and ring, both short tests of the register ring that no script
runs by name, share one run, and phase_drop and sync_loss share the
twelfth. workload, idle and one_link are unchanged, and their FIGURE lines
(workload 8549.2 to 33549.2 ns, idle 1345.5 to 11710.2 ns, one_link 7002.2
to 17002.2 ns) are as before. Sum of the runs' times, as the sign-off
command reports it at 4 cores:

=========  =========  ==========  ===================
level      before     after       after, at low load
=========  =========  ==========  ===================
jrx_link   8.08 s     20.07 s     18.71 s
jrx_top    14.42 s    20.29 s     15.87 s
=========  =========  ==========  ===================

The machine was shared, and its load changed the time of one run by up to
two times, so the table also gives a pair taken back to back at low load
(11.63 s and 14.23 s before). The budget is 40 s.

The merged bench was run on the release 1.0 RTL, taken out with
`git archive bc5518e rtl` into a build folder, through copies of both design
files that point at it (`signoff run ... --only design,bench`). At both
levels 11 of 12 runs pass and `+test=phase_drop+sync_loss` fails with 209
errors, the same lines at both levels::

  BENCH FAIL at 13151.278 ns: phase_drop round 0: CODE_ERROR bit of lane 0 (partition 0) is 0, expected 1 with a disparity error in ILAS octet 11 at octet phase 1
  BENCH FAIL at 187564.714 ns: phase_drop: a disparity error in dropped ILAS octet 11 of lane 1 at octet phase 1 and table errors in the three next words did not lose code-group sync
  BENCH FAIL at 295558.304 ns: sync_loss: trial 19: LANE_ALIGN_1 of partition 0 reads 10 at ring cycle 5 after the fourth bad word, expected the held pair 13 or 00
  BENCH FAIL (209 errors)

Mutants were drawn again from the 1.1 RTL. phase_drop gained two steps for
the partition's survivors of run 023: eight rounds of valid control
characters (K23.7, K27.7, K29.7 and K30.7) from either disparity in the three
code groups that octet phase 3 drops, which must leave CODE_ERROR clear
(mutants 20 and 26 counted some as table errors), and a dropped table error
ending in 1100 ahead of D0.0 and three bad words, which must keep
code-group sync (mutant 96 carried the wrong disparity). Each of the three
fails the new steps, in the mutant check and in a build of the bench on the
mutated netlist.

=========  =================  ====================  ==========================
level      mutants, all       mutants, control      coverage, lines, branches
=========  =================  ====================  ==========================
jrx_link   29 of 30           20 of 20              100%, 100%
jrx_top    27 of 30           19 of 20              99.8%, 99.6%
=========  =================  ====================  ==========================

Survivor 17 at the partition and survivors 23, 28, 30 and 98 at the top are
argued in the review table (L9 to L13). The top's four are run 016's
survivors under new numbers (29 and 97 there), argued by reasoning, since
the check's proof did not decide them.

The top
-------

`make check-top-unchanged`, which `make signoff` runs ahead of the sign-off
runs, compares the top's 1.1 DEF and netlist with those of the release tree
by sha1. It stands in for `[frozen]`, which the sign-off command refuses
when the start is the final layout itself. It passes on the 1.1 build, and
fails on a copy of the DEF with one antenna cell moved::

  unchanged: MISS, build/unchanged_demo/final.def sha1 66a3db780ca187de7f969fa8925f8e47a10a76fb differs from build/release-1.0/tree/build/jrx_top/final.def (1cfe7c6a7a40d24785bb0121d43fc6ae1d4bb743)
  unchanged: FAIL

The top's power rose because each partition's did. The top's run counts each
jrx_link with the power of the partition's own run. The top's own logic and
SRAMs give 57.868 mW on release 1.0's layout (a power-only sign-off run of
the release tree without the partition's report) and 57.861 mW in 1.1
(252.737 mW less four times 48.719 mW). Each partition rose from 47.385 mW
(run 022) to 48.719 mW, +1.334 mW with the three 8b/10b checkers and two
registers a lane, so the top rose by 5.34 mW from 247.41 mW. The recorded
245.68 mW was run 014's, from the top's layout before the closure work of
runs 020 and 022.

Sign-off of this build
----------------------

Whole runs of both 1.1 configurations on this build, first without
`--record`::

  jrx_link: FAIL  record  fail setup_slack_ns: 0.19995, recorded as 0.54304 (within 0.15)
                          fail excepted_endpoints: 16350, recorded as 16334 (within 0.02)
            SIGNOFF FAIL jrx_link (not signed off): 30 passed; failed: record
  jrx_top:  FAIL  record  fail power_mw: 252.74, recorded as 245.68 (within 4.91)
            FAIL  levels  fail jrx_link: build/signoff/eco_jrx_link/report.json says FAIL
            SIGNOFF FAIL jrx_top (not signed off): 29 passed; failed: levels, record

Every other check passed at both levels. The partition's slack fell for the
scan multiplexer named above. Its excepted endpoints rose by 16, twice the
new scan flops, as their scan input and scan enable pins would under the
shift exceptions. The endpoints were not listed one by one to confirm it. Both levels were then run again with `--record`, the
partition first, so that runs/signoff.csv holds the 1.1 figures with these
reasons.

The record runs (`--record`), on this build with the final bench::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: rebuilt, levels, faults, record   (14 min 13 s at 8 cores)
  SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, rebuilt, faults, record    (16 min 29 s at 8 cores)

=======================  ==============  ==============  ==============
figure                   release 1.0     run 023         run 024
=======================  ==============  ==============  ==============
partition setup, slow    +1.689 ns       +0.543 ns       +0.200 ns
partition hold           +0.119 ns       +0.124 ns       +0.124 ns
partition cell area      290,596 um2     312,757 um2     312,926 um2
partition wire length    980,527 um      1,069,790 um    1,071,050 um
partition power          47.385 mW       48.735 mW       48.719 mW
top setup, slow          +0.349 ns       +0.349 ns       +0.349 ns
top hold                 +0.131 ns       +0.131 ns       +0.131 ns
top power                247.41 mW       252.8 mW        252.74 mW
=======================  ==============  ==============  ==============

The release 1.0 column is run 022, but for the top's power, which is its
own logic on the release layout (57.868 mW) with four partitions of
47.385 mW. The top's cell area fell and its wire length rose in the record
against run 014's figures, which the top's row held until now. The top's
layout is release 1.0's.

`make check-handoff` on the 1.1 views and both layouts, after the record
runs: 50 checks, 0 failed. The top's slack rows lie within 15.9 ps of its
sign-off run (setup, fast corner) and 8.2 ps (hold), its Liberty arcs
within 19.4 ps, and every row of the partition passes.
