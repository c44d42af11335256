# SHADDOCK-JRX

SHADDOCK-JRX is the JESD204B subclass-1 receive side of a converter-to-emulator
chip in IHP SG13G2. It takes sixteen 5.333 Gb/s lanes as 40-bit coded words on
a 133.3 MHz link clock, recovers four links of four lanes from quad 16-bit
266.7 MSPS converters, aligns them to SYSREF, keeps one sample in D and
delivers 256-bit sample sets as 128-bit valid/ready beats on a 50 MHz
emulator clock. A byte-wide register ring on a 25 MHz clock configures it.
The top level `jrx_top` holds the lane crossbar, SYSREF capture, the LMFC
counter, the release logic and four 256x32 crossing buffers, and places the
hardened link partition `jrx_link` four times.

<img src="runs/jrx_top_route.png" width="240" alt="routed top level">

## Status

Release 1.1 is commit c507eb1. It is built as a functional ECO of release
1.0's layouts, and it fixes two faults at registers that software reads
(review findings L6 and L7, interface specification section Partition
registers). One `make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` from a
clean checkout of that commit ended `SIGNOFF PASS` at `jrx_link` (30 checks)
and at `jrx_top` (30 checks), and every project script passed (run 025, 62 min
32 s). `signoff run --release` passed at both levels on that build, and `make
check-handoff` passed all 50 rows. The clean checkout had no locked limits
beside it to compare, so the runs there give the lock check as not applicable,
and it passed at both levels in the project's own checkout of the same commit.
signoff/pending is empty. Every 1.1 figure below comes from run 025, and every
1.0 figure from run 022 at commit bc5518e, unless the row says otherwise.

| target | limit | release 1.1 | release 1.0 |
|---|---|---|---|
| setup, slow corner, OCV 5% | 0 ns or more | partition +0.200 ns, top +0.349 ns; flat +0.199 ns (func, mbist), +1.060 ns (shift) | partition +1.689 ns, top +0.349 ns; flat +0.350 ns (func, mbist), +1.060 ns (shift) |
| hold, slow and fast | 0 ns or more | partition +0.124 ns, top +0.131 ns; flat +0.124 ns | partition +0.119 ns, top +0.131 ns; flat +0.122 ns |
| lane pin to deskew write | at most 8, equal | 8 on all 16 lanes | 8 on all 16 lanes |
| release to crossing-buffer write | at most 9, equal | 9 on all 16 lanes (word 0 at 8) | 9 on all 16 lanes (word 0 at 8) |
| sample sets at D = 16 | 16.6 a microsecond or more | 16.672 (testbench run `+test=workload`) | 16.672 |
| idle standard-cell power | at most 15% of full load | 4.9% (8.15 of 166.92 mW), an estimate | 5.1% (8.14 of 160.61 mW), an estimate |
| one-link total power | at most 40% of full load | 27.8% of 305.09 mW, an estimate | 27.9% of 298.79 mW, an estimate |
| full-load power | none | 305.09 mW without cell delays, 314.10 mW with typical delays and glitches, estimates | 298.79 mW and 305.44 mW, estimates |
| static IR drop, partition | at most 0.3% | 0.078% | 0.078% |
| static IR drop, top | at most 1.3% | VDD 1.055%, VSS 1.188% | VDD 1.040%, VSS 1.174% |
| memory BIST, 20 macros | pass | pass, 67,597 cycles | pass, 67,597 cycles |
| scan shift, 11 chains | pass, every flop on a chain | pass, chains of 2370, 906, 191 and 4 x (2208, 204) flops, 0 of 13,115 flops off a chain | pass, chains of 2370, 906, 191 and 4 x (2200, 204) flops |
| control outputs after reset | known | known after each reset | known after each reset |
| outline | 1,157,000 and 8,384,000 um2 | as 1.0 | partition 1709.76 x 676.62 um (1,156,858 um2), die 2220.00 x 3776.22 um (8,383,208 um2) |
| utilization | partition 54% at the start | partition 61.4% routed; top 66.0% | partition 53.9% at the floorplan (run 002), 59.4% routed; top 66.0% |
| global route of the top | no overflow before detailed routing | as 1.0 (the top's layout is 1.0's) | 1 track over on 1 gcell edge (35 in run 014); detailed route clean (runs 020, 022) |
| crossing SRAM clock lead | about 0.5 ns | as 1.0 (the top's layout is 1.0's) | 0.44 to 0.62 ns at every port (runs 020, 022) |
| partition cells | 15,000 planned, 30,000 ceiling | 16,719 with buffers and ties | 13,799 (14,484 with buffers and ties), first synthesis at 186b411 |
| top's own cells, LANE_REACH = 16 | 16,000 planned, 32,000 ceiling | as 1.0 (the top's RTL is 1.0's) | 15,950 (19,390 with buffers, ties and macros) |
| mutants caught | 85% and 70% | partition 29/30 and 20/20, top 27/30 and 19/20 | partition 29/30 and 19/20, top 27/30 and 19/20 |
| coverage, lines and branches | 90% | partition 100% and 100%, top 99.8% and 99.6% | partition 100% and 100%, top 99.8% and 99.6% |
| hand-off check | every row | 50 of 50 rows pass | 11 slack rows of 50 missed |

The power figures are estimates: they use the typical corner and the SRAM's
Liberty power, and all but one use activity from a gate-level run without
cell delays. The full-load figure with delays comes from a delay-annotated
run of the same test.

### What changed in release 1.1

- An error in a code group that the octet phase step drops now sets the
  lane's CODE_ERROR bit and counts toward the loss of code-group sync, and
  LANE_ALIGN reads the held pair or 0x00 in every ring cycle after a loss of
  sync (review findings L6 and L7). The partition checks the dropped code
  groups a cycle ahead against the code table from either running disparity,
  in three 8b/10b checkers and two scan registers a lane. Latency is
  unchanged.
- The ECO added 2548 cells to each partition, among them the 8 new scan
  flops, removed 13 and resized or moved none. The new flops sit in the
  link_clk scan chain, which grew from 2200 to 2208 flops a partition.
- The top's DEF and netlist are release 1.0's, checked by sha1, and its GDS
  takes in the new partition.
- The hand-off views come from OpenROAD's extraction with the kit's rules,
  the same parasitics that the sign-off command reads, so every slack and arc
  row of the hand-off check now passes (11 of 50 missed in 1.0).
- The sign-off bench runs the two new tests (`+test=phase_drop+sync_loss`),
  with collide and ring merged into one run to stay within twelve. The new
  run fails on the release 1.0 RTL with 209 errors (run 024).

Figures that moved, with their reasons:

- Partition setup slack fell from +1.689 to +0.200 ns. The new registers'
  path starts in the released bit-offset fan-out and shifter (about 3.5 ns at
  the slow corner), which the ECO may not resize, and ends in the scan
  flop's multiplexer (+0.543 ns with plain flops in run 023).
- Partition cell area, wire length and power rose with the checkers, and
  the top's power rose by 5.3 mW, four times the partition's 1.33 mW. The
  top's own logic and SRAMs draw 57.87 mW in both releases (run 024).
- The top's static drop rose with the partitions' current: VDD 1.055%, VSS
  1.188% (1.0: 1.040% and 1.174%).
- The synthesized partition has 16,719 cells with buffers and ties, against
  14,484 in 1.0.

The records of runs 024 and 025 (runs/) give the ECO, the scan step, the
merged bench and the clean sign-off in detail.

### How release 1.1 is built

rtl/ and tb/ hold release 1.1. The ECO's start, release 1.0's routed
database, is never committed: `make release-1.0` takes commit bc5518e out of
the repository history with `git archive` into build/release-1.0/tree and
runs that commit's own make there at 4 threads, the thread count of the
release run. Make then compares both final DEF files with the release run's
sums (partition 4ccbfb98, top 1cfe7c6a) and stops on a difference, or with a
message when the history lacks the commit. A clone needs the full history.

- `make eco-link` synthesizes rtl/, copies the cones of the changed
  registers into the routed 1.0 partition (eco/cone_patch.py), swaps the new
  flops for scan flops, places them with every released cell locked, stitches
  them into the link_clk chain, routes the changed nets, repairs on the
  sign-off parasitics with the released cells untouched, and fills.
- `make eco-top` writes the top's GDS with the new partition, and
  `make check-top-unchanged` stops unless the top's DEF and netlist are
  release 1.0's. It stands in for the `[frozen]` table, which the sign-off
  command refuses when the start is the final layout itself.
- signoff/eco/jrx_link.toml and signoff/eco/jrx_top.toml sign off 1.1 under
  the level names and the locked limits, the partition with a `[frozen]`
  table whose start is the 1.0 DEF.
- `make handoff` builds the 1.1 views and `make check-handoff` checks them.
- `make signoff` builds all of this, runs both sign-off configurations and
  every project script.
- `make full-flow` runs the whole flow on the 1.1 RTL as a fallback. It is
  not the released layout.

To rebuild release 1.0 with its views and sign-off, run
`make handoff signoff THREADS=4` in build/release-1.0/tree after
`make release-1.0`, or check out commit bc5518e.

| view | `jrx_link` | `jrx_top` |
|---|---|---|
| GDS | build/eco/jrx_link/final.gds | build/eco/jrx_top/final.gds |
| LEF | build/eco/views/jrx_link.lef | build/eco/views/jrx_top.lef |
| Liberty, slow, typ and fast | build/eco/views/jrx_link_{slow,typ,fast}.lib | build/eco/views/jrx_top_{slow,typ,fast}.lib |
| final netlist | build/eco/views/jrx_link.v | build/eco/views/jrx_top.v |
| SPEF, one an extraction corner | build/eco/views/jrx_link_{slow,typ,fast}.spef | build/eco/views/jrx_top_{slow,typ,fast}.spef |
| SDC, one a mode | build/eco/views/jrx_link_{func,mbist,shift}.sdc | build/eco/views/jrx_top_{func,mbist,shift}.sdc |

### Open items

These are release 1.0's and stand unchanged in 1.1.

- The top's global route ends one track over the adjusted capacity on one
  gcell edge, against the target of none (run 020). The edge has free tracks
  and detailed routing ends clean.
- The VSS drop of the top rose from 1.131% to 1.174% with the narrower rail
  stacks that cleared the global route (run 020), and to 1.188% in 1.1.
- The hold cells ahead of the crossing SRAMs' inputs did not fall with the
  0.5 ns lead: 264 cells (2417 um2) against 249 in run 014 (run 020).
- The kit's extra DRC rules run on the top in a configuration of their own,
  since the whole run and a release of this size leave them out. They found
  no marker on the release 1.0 GDS (run 021) and were not run on 1.1's.
  Density was not checked.
- Four mutants at the top (23, 28, 30 and 98 in the 1.1 draw) are argued
  equivalent by reasoning alone, since the check's proof did not decide them
  (review rows L10 to L13), and mutant 17 at the partition survives with its
  reason (row L9).

## Release 1.0

Release 1.0 is commit bc5518e, signed off by run 022. `make release-1.0`
rebuilds its routed layouts in build/release-1.0/tree, and
`make handoff THREADS=4` in that tree writes its views there (GDS in
build/jrx_link and build/jrx_top, the partition's views in build/abstract and
the top's in build/views). Its views rest on the router's own extraction,
whose slack rows missed the hand-off check by 29 to 57 ps, which release 1.1
fixed. `signoff run --release` passed at both levels on the release build
(run 022). A release of over 10,000 cells leaves the kit's extra DRC rules
out, so they ran on the top's GDS in a configuration of their own
(signoff/extra/jrx_top.toml, run 021).

## Documents

| document | content |
|---|---|
| doc/plan.rst | the plan: structure, pipeline, floorplan, clocking, resets, budgets |
| doc/interface.rst | ports, registers, ring protocol and what is seen at them |
| doc/design_review.rst | the review table and what covers each finding |
| doc/integration.rst | the integration guide: views, pins, power grid, clocks, resets, test modes, results |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
| tools/README.rst | the tools behind synthesis, layout, simulation and equivalence, with their versions |

## Building and testing

The project needs the tools named in tools/README.rst, the IHP SG13G2 kit in
`$PDK_ROOT`, the flow scripts' platform files in `$FLOW_HOME`, Verilator,
KLayout, OpenROAD, and the machine's sign-off command `signoff`, which judges
both levels. Only `SIGNOFF PASS` from that command is signed off.

The test command, which CI runs, is:

    make ci

It runs the testbench with its coverage and mutants at both levels through the
sign-off command, the partition's flow through placement with its timing,
floorplan, scan and equivalence checks, and the early sign-off of both placed
levels, and ends with a count of passed and failed checks.

| target | builds |
|---|---|
| `make release-1.0` | release 1.0's routed layouts from the release commit, checked by sha1 |
| `make eco-link`, `make eco-top` | the release 1.1 ECO of the partition, and the top's GDS with it |
| `make check-top-unchanged` | compares the top's 1.1 DEF and netlist with release 1.0's |
| `make full-flow` | the whole flow on the 1.1 RTL, a fallback that is not the released layout |
| `make place-link`, `make place-top` | each level to detailed placement |
| `make route-link gds-link views-link` | the partition to GDS and its views |
| `make gds-top views-top` | the top to GDS and its views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels of release 1.1 |
| `make signoff` | both levels, the sign-off command at each level, and the project's own checks |
| `make check-handoff` | checks the hand-off views as an integrator reads them |
| `make picture-congestion-top` | the congestion picture of the top's global route |

Build outputs go to `build/`, which you can make a link to a larger disk.
