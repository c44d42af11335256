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

Release 1.0 is commit bc5518e. One `make signoff THREADS=4` from a clean
checkout of that commit ended `SIGNOFF PASS` at `jrx_link` (30 checks) and at
`jrx_top` (31 checks), and every project script passed (run 022, 79 min 46 s).
signoff/pending is empty. The RTL is frozen at commit 186b411, and later RTL
changes need a reason from a report, a review or a failing test. Every figure
below comes from run 022 at commit bc5518e unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, OCV 5% | 0 ns or more | partition +1.689 ns, top +0.349 ns; flat across the hierarchy +0.350 ns (func, mbist), +1.060 ns (shift) | 022 |
| hold, slow and fast | 0 ns or more | partition +0.119 ns, top +0.131 ns; flat +0.122 ns | 022 |
| lane pin to deskew write | at most 8, equal | 8 on all 16 lanes | 022 |
| release to crossing-buffer write | at most 9, equal | 9 on all 16 lanes (word 0 at 8) | 022 |
| sample sets at D = 16 | 16.6 a microsecond or more | 16.672 | 022, testbench run `+test=workload` |
| idle standard-cell power | at most 15% of full load | 5.1% (8.14 of 160.61 mW), an estimate | 022 |
| one-link total power | at most 40% of full load | 27.9% of 298.79 mW, an estimate | 022 |
| full-load power | none | 298.79 mW without cell delays, 305.44 mW with typical delays and glitches, estimates | 022 |
| static IR drop, partition | at most 0.3% | 0.078% | 022 |
| static IR drop, top | at most 1.3% | VDD 1.040%, VSS 1.174% | 022 |
| memory BIST, 20 macros | pass | pass, 67,597 cycles | 022 |
| scan shift, 11 chains | pass | pass, chains of 2370, 906, 191 and 4 x (2200, 204) flops | 022 |
| control outputs after reset | known | known after each reset | 022 |
| outline | 1,157,000 and 8,384,000 um2 | partition 1709.76 x 676.62 um (1,156,858 um2), die 2220.00 x 3776.22 um (8,383,208 um2) | 022 |
| utilization | partition 54% at the start | partition 53.9% at the floorplan (run 002), 59.4% routed; top 66.0% | 022 |
| global route of the top | no overflow before detailed routing | 1 track over on 1 gcell edge (35 in run 014); detailed route clean | 020, 022 |
| crossing SRAM clock lead | about 0.5 ns | 0.44 to 0.62 ns at every port | 020, 022 |
| partition cells | 15,000 planned, 30,000 ceiling | 13,799 (14,484 with buffers and ties) | first synthesis at 186b411, 022 |
| top's own cells, LANE_REACH = 16 | 16,000 planned, 32,000 ceiling | 15,950 (19,390 with buffers, ties and macros) | first synthesis at 186b411, 022 |
| mutants caught | 85% and 70% | partition 29/30 and 19/20, top 27/30 and 19/20 | 016, 022 |
| coverage, lines and branches | 90% | partition 100% and 100%, top 99.8% and 99.6% | 022 |

The power figures are estimates: they use the typical corner and the SRAM's
Liberty power, and all but one use activity from a gate-level run without
cell delays. The full-load figure with delays comes from a delay-annotated
run of the same test.

### Open items

- The top's global route ends one track over the adjusted capacity on one
  gcell edge, against the target of none (run 020). The edge has free tracks
  and detailed routing ends clean.
- The router's own extraction reads about a quarter of the wire resistance
  that OpenROAD's extraction and the sign-off command read with the same
  rules (tools/README.rst). The Liberty and SPEF hand-off views rest on it,
  so the views' arcs lay up to 66 ps (partition) and 198 ps (top) from the
  blocks on the sign-off parasitics in run 017, and the views' SPEF files
  time setup 29 to 57 ps better than sign-off. The hand-off check fails on
  those 11 slack rows of its 50 (run 022). Sign-off and the flat timing
  script extract for themselves.
- The VSS drop of the top rose from 1.131% to 1.174% with the narrower rail
  stacks that cleared the global route (run 020).
- An error in an ILAS octet that the octet phase step drops is not recorded in
  CODE_ERROR (found by a probe in run 016). No test checks it, since the RTL
  is frozen.
- Two mutants survive at the partition, kept with their reasons, and four at
  the top are argued equivalent by reasoning alone (run 016).
- The hold cells ahead of the crossing SRAMs' inputs did not fall with the
  0.5 ns lead: 264 cells (2417 um2) against 249 in run 014 (run 020).
- The kit's extra DRC rules run on the top in a configuration of their own,
  since the whole run and a release of this size leave them out. They found
  no marker on the release GDS (run 021). Density was not checked.

## Release 1.1, in progress

Release 1.1 fixes two faults of release 1.0 at registers that software reads
(review findings L6 and L7, interface specification section Partition
registers) and moves the hand-off views onto the sign-off parasitics. It is
built as a functional ECO of release 1.0's layouts, not as a new run of the
flow, and it is not signed off yet.

- The RTL and testbench changes are patches (eco/rtl.patch, eco/tb.patch)
  that make applies to a copy in build/eco/src. The committed rtl/ and tb/
  stay those of release 1.0, so that make rebuilds 1.0's layouts as the ECO's
  start.
- `make eco-link` synthesizes the patched RTL, copies the cones of the
  changed registers into the routed 1.0 partition (eco/cone_patch.py), places
  the new cells with every released cell locked, repairs on the sign-off
  parasitics and fills. `make eco-top` writes the top's GDS with the new
  partition. The top's own layout is 1.0's.
- signoff/eco/jrx_link.toml and signoff/eco/jrx_top.toml sign off 1.1 under
  the level names and the locked limits, the partition with a `[frozen]`
  table whose start is the 1.0 layout.
- `make handoff` builds the 1.1 views in build/eco/views, with SPEF files from
  OpenROAD's extraction, which agrees with the sign-off command, and
  `make check-handoff` checks them. The 1.0 views and check stay as
  `make handoff-1.0` and `make check-handoff-1.0`.
- `make signoff` now builds and signs off 1.1. To rebuild release 1.0, check
  out commit bc5518e and run `make signoff` there.

The ECO added 2541 cells (8 of them registers), removed 13, and resized and
moved none (run 023). The partition's 1.1 configuration ends `SIGNOFF PASS`
(30 checks, run 023): setup +0.543 ns (1.0: +1.689 ns, the new check's path
starts in released cells that the ECO leaves as they are), hold +0.124 ns,
cell area 312,760 um2, partition power 48.735 mW on the sign-off workload.
The top's 1.1 run passes every check but record, whose power figure rose
2.9% with the partitions' new logic (run 023).

What is open for 1.1: one `make signoff` from a clean checkout and
`signoff run --release` were not run, the project scripts were not run on
the ECO netlists, the two new testbench runs are not among the sign-off
bench's runs (which allow twelve, all taken) and so not in CI, the mutants of
the new RTL were not judged against mutant 96, and `make check-handoff` was
run on 1.0 layouts with the new views only (all slack and arc rows pass
there). See runs/023_eco_lane_errors.rst.

## Release 1.0

The release is commit bc5518e. It contains the frozen RTL, the testbench,
the constraints, the flow of both levels and the sign-off configuration, and
everything in it rebuilds from a clean checkout with the tools below.

| view | `jrx_link` | `jrx_top` |
|---|---|---|
| GDS | build/jrx_link/final.gds | build/jrx_top/final.gds |
| LEF | build/abstract/jrx_link.lef | build/views/jrx_top.lef |
| Liberty, slow, typ and fast | build/abstract/jrx_link_{slow,typ,fast}.lib | build/views/jrx_top_{slow,typ,fast}.lib |
| final netlist | build/abstract/jrx_link.v | build/views/jrx_top.v |
| SPEF, one an extraction corner | build/abstract/jrx_link_{slow,typ,fast}.spef | build/views/jrx_top_{slow,typ,fast}.spef |
| SDC, one a mode | build/abstract/jrx_link_{func,mbist,shift}.sdc | build/views/jrx_top_{func,mbist,shift}.sdc |

`make handoff` builds them and `make check-handoff` checks them. The
integration guide (doc/integration.rst) describes them. `signoff run --release`
passed at both levels on the release build (run 022). A release of over
10,000 cells leaves the kit's extra DRC rules out, so they ran on the top's
GDS in a configuration of their own (signoff/extra/jrx_top.toml, run 021).
The partition's whole runs include them.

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
| `make place-link`, `make place-top` | each level to detailed placement |
| `make route-link gds-link views-link` | the partition to GDS and its views |
| `make gds-top views-top` | the top to GDS and its views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make signoff` | both levels, the sign-off command at each level, and the project's own checks |
| `make check-handoff` | checks the hand-off views as an integrator reads them |
| `make picture-congestion-top` | the congestion picture of the top's global route |

Build outputs go to `build/`, which you can make a link to a larger disk.
