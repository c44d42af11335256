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

<img src="runs/jrx_top_route.png" width="240" alt="routed top level of release 1.7">

## Status

Release 1.7 is commit ba04398. FILL_SPAN and ALIGN_ERROR of a release
cover the lanes of every link that was enabled at it, whatever a
LINK_ENABLE write or `ring_rst_n` disables in the cycles after it (design
review, row L32). The top is laid out again from rtl/ by the flow (run
045); the partition's layout is release 1.6's, rebuilt unchanged. The top's
ports, pins, outline and budgets and the partition's pins are kept. It
replaces release 1.6 in the chip.

Run 046 signs it off: one `make signoff` on a fresh clone, with an empty
build folder and home, ends `SIGNOFF PASS` at jrx_link (30 checks) and
jrx_top (32, with the faults check planting all six testbench faults),
and every project script passes (13 passed, 1 with no limit). `signoff run --release` passes
at both levels (31 and 33 checks), the kit's extra DRC rules find no marker (862 rules) on the
top's GDS, and `make check-handoff` passes 92 of 92 rows. The final DEF files
are partition f839fb01 and top de3ef65b. The run records 045 and 046 in
runs/ give the commands, times and report excerpts.

The first rows are release 1.4's own targets, which the locked limits do
not hold: standard-cell power at full load at most 151.4 mW (10% below
release 1.3's 168.19 mW, on the same workload run and power script), total
power at full load not above release 1.3's 306.37 mW, and at least +0.15 ns
of setup and +0.10 ns of hold in every mode, at each level and in the flat
timing.

| target | limit | release 1.7 | run |
|---|---|---|---|
| standard-cell power at full load | at most 151.4 mW | 143.97 mW, an estimate | 046 |
| total power at full load | not above 306.37 mW | 282.14 mW, of which SRAMs 138.18 mW | 046 |
| setup, slow corner, OCV 5% | +0.15 ns or more | partition +1.527 ns, top +0.655 ns; flat +0.653 ns (func, mbist), +1.089 ns (shift, capture) | 046 |
| hold, slow and fast | +0.10 ns or more | partition +0.150 ns, top +0.130 ns; flat +0.109 ns | 046 |
| lane pin to deskew write | at most 8 on every bit's path, equal | 8 on every pin bit's path of all 16 lanes, counted from the load of the pin word that holds a word's first bit | 046 |
| release to crossing-buffer write | at most 9, equal | 9 on all 16 lanes (word 0 at 8) | 046 |
| sample sets at D = 16 | 16.6 a microsecond or more | 16.672 (testbench run `+test=workload`) | 046 |
| idle standard-cell power | at most 15% of full load | 4.2% (6.11 of 143.97 mW), an estimate | 046 |
| one-link total power | at most 40% of full load | 27.3% of 282.14 mW (76.98 mW), an estimate | 046 |
| full-load power with delays | none | 290.62 mW with typical delays and glitches, an estimate | 046 |
| static IR drop, partition | at most 0.3% | 0.09% (VDD), 0.06% (VSS) | 046 |
| static IR drop, top | at most 1.3% | VDD 1.18%, VSS 1.03% | 046 |
| memory BIST, 20 macros | pass | pass, 67,597 cycles | 046 |
| scan shift, 11 chains | pass, every flop on a chain or listed | pass, chains of 2296, 909, 197 and 4 x (2051, 204) flops; the 248 free spare flip-flops, and only they, off the chains | 046 |
| control outputs after reset | known | known after each reset, 25 of 25 | 046 |
| outline | 1,157,000 and 8,384,000 um2 | partition 1709.76 x 676.62 um, die 2220.00 x 3776.22 um; ports, pins, pin order and outline frozen against release 1.3's DEF at both levels, the partition's `link_sync_n` excepted | 046 |
| utilization | partition 54% at the start | partition 64.8% routed; top 66.1% | 046 |
| spare cells | about 2% of each level's cells | partition 22 groups, top 36 groups, all free; reach 226.3 um (partition) and 360.7 um (top) | 046 |
| global route of the top | no overflow before detailed routing | no overflow; one gcell edge 1 track over its adjusted capacity, with free tracks | 045 |
| crossing SRAM clock lead | about 0.5 ns | port A 0.486 to 0.500 ns; port B 0.484 to 0.499 ns in func and 0.482 to 0.501 ns in mbist (the flow's extraction) | 045 |
| partition SRAM clock lead | about 0.5 ns | 0.463 to 0.515 ns (the flow's extraction) | 043 (the partition's layout) |
| clock spread, slow corner | at most 0.25 ns for every clock (plan) | partition `link_clk` 0.116 ns, `ring_clk` 0.019 ns; top `link_clk` 0.171 ns, `emu_clk` 0.064 ns, `ring_clk` 0.035 ns | 046 |
| synchronizer stage distance | at most 20 um (plan) | partition 9.54 um, top 9.78 um | 046 |
| hold cells ahead of SRAM inputs | none | partition 371, top 418 | 046 |
| port buffer distance | at most 16 um (plan) | partition 12.30 um, top 13.44 um, every signal port buffered | 046 |
| partition cells | 15,000 planned, 30,000 ceiling | 16,777 with buffers and ties (synthesis) | 046 |
| top's own cells, LANE_REACH = 16 | 16,000 planned, 32,000 ceiling | 19,775 with buffers, ties and macros (synthesis); 32,153 placed | 045 |
| mutants caught | 85% and 70% | partition 29/30 and 19/20, top 27/30 and 19/20, with the testbench alone | 046 |
| coverage, lines and branches | 90% | partition 100% and 99.74%, top 99.85% and 99.37% | 046 |
| hand-off check | every row | 92 of 92 rows pass, four modes at three corners: every slack row equals sign-off's; the top's Liberty arcs lie within 18.7 ps of the routed top at 0.3 pF | 046 |
| reset domains (project check) | no register cleared at a moment of its clock while one that it feeds stays uncleared | 0 of 31,080 paths | 046 |

The power figures are estimates: they use the typical corner and the SRAM's
Liberty power, and all but one use activity from a gate-level run without
cell delays. The full-load figure with delays comes from a delay-annotated
run of the same test.

Full-load power by group, typical corner, zero delay, on the workload run
and power script of `make signoff` (run 046):

| group | mW |
|---|---|
| registers (sequential) | 64.68 |
| logic (combinational) | 52.73 |
| clock tree and gates | 26.55 |
| standard cells | 143.97 |
| SRAMs | 138.18 |
| total | 282.14 |

## How release 1.7 is built

`make signoff` builds both levels from rtl/ and runs both sign-off
configurations and every project script; `make check-handoff` checks the
views as an integrator reads them. tools/README.rst names the tool behind
each step.

- `make gds-link gds-top` run the flow on rtl/ to both GDS files, each level
  with its spare groups created after scan stitching.
- `make release-1.3` takes commit d03bfa2 out of the repository history into
  build/release-1.3/tree and runs that commit's make, which builds releases
  1.0 and 1.2 from the same history in turn. It stops unless the final DEF
  files match release 1.3's (partition f69d40ad, top 14405c43). The frozen
  checks of both levels compare against those files. A clone needs the
  full history.
- `make handoff` builds the views of both levels and `make check-handoff`
  checks them.
- `make power-breakdown` splits the full-load power by unit, clock branch
  and register bank, and `make report-layout` counts the hold cells at the
  SRAM inputs and fails a synchronizer whose stages lie over 20 um apart.
- `make correlation` tables the flow's setup slack against sign-off's on
  each level's 20 worst endpoints, from the last sign-off run's extraction.
- `make check-reset-domains` fails a register that is cleared at a moment
  of its clock while one that it feeds on that clock stays uncleared.
- signoff/jrx_link.toml and signoff/jrx_top.toml sign off both levels, each
  with a `[frozen]` table whose start is release 1.3's DEF; the top's has an
  extra bench of the SYSREF modes and the six faults of tests/faults.
  signoff/extra/jrx_top.toml runs the kit's extra DRC rules on the top.

The scripted layout changes of earlier releases stand in eco/ and
scripts/eco/: the spare cells and the metal-only change of the top, with
the mask comparison and their checks. Release 1.7's layouts do not use
them, and neither the build nor CI runs them. They run at commit d03bfa2
(release 1.3), where they stand as here but for
eco/jrx_top/metal_picture.tcl, which commit b7ba002 added to draw the
change; `make release-1.3` builds that release from its own commit.

| view | `jrx_link` | `jrx_top` |
|---|---|---|
| GDS | build/jrx_link/final.gds | build/jrx_top/final.gds |
| LEF | build/release/views/jrx_link.lef | build/release/views/jrx_top.lef |
| Liberty of `func`, slow, typ and fast | build/release/views/jrx_link_{slow,typ,fast}.lib | build/release/views/jrx_top_{slow,typ,fast}.lib |
| Liberty of `mbist`, `shift` and `capture`, a file a mode and corner | build/release/views/jrx_link_{mbist,shift,capture}_{slow,typ,fast}.lib | build/release/views/jrx_top_{mbist,shift,capture}_{slow,typ,fast}.lib |
| final netlist | build/release/views/jrx_link.v | build/release/views/jrx_top.v |
| SPEF, one an extraction corner | build/release/views/jrx_link_{slow,typ,fast}.spef | build/release/views/jrx_top_{slow,typ,fast}.spef |
| SDC, one a mode and corner | build/release/views/jrx_link_{func,mbist,shift,capture}_{slow,typ,fast}.sdc | build/release/views/jrx_top_{func,mbist,shift,capture}_{slow,typ,fast}.sdc |

## Testbench

The testbench (tb/) drives the top's ports from a converter model and
checks every sample set against a reference model. Sign-off runs it at
both levels in twelve runs, each naming one or more tests joined by `+`,
each test from its own reset. The design review table names the run and
test that covers each finding.

| run | tests |
|---|---|
| `+test=workload` | full load on all lanes at D = 16, the throughput and power window |
| `+test=startup+sysref_copy` | start-up cases of K, D, RELEASE_DELAY and lane offsets, with the latest lane's fill at the release; SYSREF edges from r - 2 to r + 8 of a copy that changes K |
| `+test=align+fill_span+span_disable` | lane skew, ALIGN_ERROR and deskew overflow; FILL_SPAN over link and ring resets; FILL_SPAN, ALIGN_ERROR and the released bit against a disable around the release |
| `+test=resets+sysref_reset +seed=3` and `+test=resets +seed=5` | each reset alone in mid-traffic from random start values; SYSREF high through the end of `link_rst_n` |
| `+test=flush+stopped_flush` | flushes, disables and resets against the sample port; restarts with the port idle and `emu_clk` stopped across the flush |
| `+test=relink+sync_lost+stale_ilas` | losses of sync, disables and enables; SYNC_LOST; restarts that meet a converter's ILAS |
| `+test=collide+ring+ring_start` | requests that meet, the register ring and software's rules, bursts at the end of a ring reset |
| `+test=mbist` | memory BIST from the reset state, with an SRAM fault |
| `+test=idle`, `+test=one_link` | the idle and one-link power windows |
| `+test=phase_drop+sync_loss` | lane bit offsets at each octet phase, with LANE_ALIGN and LANE_STATE; a lane's loss of code-group sync, with LANE_ALIGN and LANE_STATE read across it |

The `span_disable` test releases links 0 and 3 with a span of 2 words, then
restarts links 0, 1 and 3 with a span of 5 at K = 16 and disables every
link (30 LINK_ENABLE writes), link 1 alone (30 writes) or every link by
`ring_rst_n` (10 pulses, one at each of ten link edges) around the
release. It reads STATUS and FILL_SPAN after each trial and needs the pair
of the release that the trial met. In sign-off's run of it (run 046) every
trial passes, and the trials whose enables fell at the release edge or up to
three edges after it number 4 of the writes that disable every link (3, 1,
0 and 0 at the edges r to r + 3), 7 of those that disable link 1 (2, 2, 1
and 2) and 4 of the `ring_rst_n` pulses (one at each). Run alone in the
simulator, it fails 20 of its 70 trials on release 1.6's RTL, every trial
in that window (run 045), and sign-off's `faults` check fails the run with
release 1.6's mask planted again.

Sign-off's `faults` check plants six faults of earlier releases again, each
from a patch in tests/faults, and needs its run to fail: `stale_ilas`,
`late_copy`, `fill_toggle`, `sysref_reset`, `stale_reader_copy` and
`span_release_links` (design review, rows L22, L23, L24, L25, L28 and L32).

## Open items

- Up to two sets that the reader read before a flush or link reset cleared
  it, at the third `emu_clk` edge after the flush or reset starts, may
  follow at the port, whole. The interface specification states it.
- The `span_disable` test meets the four edges from the release edge on
  only at the ring clock phases that its trials meet: in sign-off's run the
  writes that disable every link hit r and r + 1 alone, those that disable
  link 1 all four, and `ring_rst_n` all four (run 046). It runs at one
  seed.
- The stale ILAS test catches its fault only at the write offsets 4 to 6
  and the loss offsets 14, 15 and 17; the other offsets meet no stale /R/,
  and the write sweep, 1 to 6, does not reach offset 7. The SYSREF copy
  test runs in continuous mode with a period that is a multiple of both
  K/2, where an edge before and after the copy look alike, and checks
  `sync_n`'s phase, not the marks of the delivered sets. Each of these tests
  runs at one seed.
- The stopped-flush test runs the clock again at four points, two of them
  within the flush. The clearing of the writer's copies of the reader's
  pointer and alive flag is argued by reasoning alone, since no test fails
  without it while `link_clk` runs.
- The reset domain check reads the synthesized top in `func` only, and
  not the partitions' insides; it recognizes a synchronizer's first stage
  by its `stage1` name.
- The top's mutants of review rows L10, L12, L13, L27 and L31 and the
  partition's two of row L21 are argued by reasoning alone.
- The top's static IR drop (VDD 1.18%, VSS 1.03%) was not traced to its cause.
- A SYNC_LOST synchronizer without reset passes the testbench (review row
  L15).
- The flow's seeds were not swept.
- The `capture` mode's removal margins rest on the tester moving no input
  earlier than 4 ns after a clock edge (the plan, section Scan capture).
- The top's sign-off times every mode with the partition's `func` views.
  The partition's other modes are timed at the top only by the flat timing
  script.
- The whole partition and the whole top were not proved equivalent to
  release 1.6 or an earlier release; the module proofs of release 1.4 were
  not run again.
- Every bank gate holds its registers' reset in its enable, so the
  equivalence checks run with their control rule off and judge no glitch on
  a gated clock.
- The kit's extra DRC rules need four cores and enough memory free: on two
  cores the deck runs as one piece, which on release 1.5's top had not
  ended after 3 h 51 min (run 042).
- The density and stricter antenna decks were not run, and `make
  correlation` was not run on release 1.7's layouts.
- The flow fixes a cell that a repair puts between a port and its buffer
  where the repair put it; only the port buffer report bounds it.

## Earlier releases

Each release is a commit of this repository; its run records give its
sign-off, and the commit messages what changed.

| release | commit | sign-off run | rebuilt by |
|---|---|---|---|
| 1.6 | 155b458 | 044 | its commit's `make signoff` |
| 1.5 | b4493cb | 042 | its commit's `make signoff` |
| 1.4.1 | 43c1f25 | 040 | its commit's `make signoff` |
| 1.4 | 4e33fec | 037 | `make release-1.4` (final DEF files checked by sha1) |
| 1.3 | d03bfa2 | 030 | `make release-1.3` (final DEF files checked by sha1) |
| 1.2 | c9fc128 | 027 | `make release-1.2` |
| 1.1 | c507eb1 | 025 | `make release-1.1` |
| 1.0 | bc5518e | 022 | `make release-1.0` |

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
KLayout, OpenROAD, Python 3 with NumPy, and the machine's sign-off command `signoff`, which judges
both levels. Only `SIGNOFF PASS` from that command is signed off.

The test command, which CI runs, is:

    make ci

It runs the testbench with its coverage and mutants at both levels through the
sign-off command, the partition's flow through placement with its timing,
floorplan, scan and equivalence checks, and the early sign-off of both placed
levels, and ends with a count of passed and failed checks.

| target | builds |
|---|---|
| `make release-1.0`, `make release-1.1`, `make release-1.2`, `make release-1.3`, `make release-1.4` | the earlier releases' routed layouts from their commits, checked by sha1 |
| `make check-top-unchanged` | release 1.1's check that its top is release 1.0's, in the release 1.1 tree |
| `make power-breakdown`, `make report-layout`, `make equiv-release` | full-load power by unit, clock branch and bank; hold cells at the SRAM inputs and synchronizer stage distances; the module proofs of release 1.4 against 1.3 |
| `make spare-table`, `make picture-spares` | the integration guide's spare cell table and the pictures of the spare groups |
| `make place-link`, `make place-top` | each level to detailed placement |
| `make route-link gds-link views-link` | the partition to GDS and its views |
| `make gds-top views-top` | the top to GDS and its views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels of the release |
| `make signoff` | both levels, the sign-off command at each level, and the project's own checks |
| `make check-reset-domains` | the reset domain check on the synthesized top |
| `make check-handoff` | checks the hand-off views as an integrator reads them |
| `make picture-congestion-top` | the congestion picture of the top's global route |

Build outputs go to `build/`, which you can make a link to a larger disk.
