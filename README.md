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

Release 1.3 is commit d03bfa2. It changes release 1.2's top in metal and vias
only, on its spare cells, for three faults seen at the register ring (review
findings L14 to L16): a burst that runs into the end of a ring reset is now
dropped whole, STATUS bit 6 (SYNC_LOST) records a loss of code-group sync, and
a rule for software covers the configuration copy at the end of `link_rst_n`.
The partition is release 1.2's, which the flow builds again from rtl/ to the
same DEF. One `make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` from a
clean checkout of that commit ended `SIGNOFF PASS` at `jrx_link` and at
`jrx_top`, and every project script passed (run 030). `signoff run --release`
passed at both levels on that build, `make check-handoff` passed all 50 rows,
and the kit's extra DRC rules passed on the top's final GDS (runs 028 and
030). The
clean checkout had no locked limits beside it to compare, so the lock check
is not applicable there, and it passed at both levels in the project's own
checkout (run 028). Later commits add the run records, the documents, the
picture of the change and the spare table's header, and change no layout or
check. signoff/pending is empty. Every 1.3 figure below comes from run 030, every
1.2 figure from run 027 at commit c9fc128, every 1.1 figure from run 025 at
commit c507eb1, and every 1.0 figure from run 022 at commit bc5518e, unless
the row says otherwise.

| target | limit | release 1.3 | release 1.2 | release 1.1 | release 1.0 |
|---|---|---|---|---|---|
| setup, slow corner, OCV 5% | 0 ns or more | partition +1.559 ns, top +0.349 ns; flat +0.349 ns (func, mbist), +0.983 ns (shift) | partition +1.559 ns, top +0.349 ns; flat +0.350 ns (func, mbist), +1.060 ns (shift) | partition +0.200 ns, top +0.349 ns; flat +0.199 ns, +1.060 ns | partition +1.689 ns, top +0.349 ns; flat +0.350 ns, +1.060 ns |
| hold, slow and fast | 0 ns or more | partition +0.116 ns, top +0.131 ns; flat +0.119 ns | partition +0.116 ns, top +0.131 ns; flat +0.119 ns | partition +0.124 ns, top +0.131 ns; flat +0.124 ns | partition +0.119 ns, top +0.131 ns; flat +0.122 ns |
| lane pin to deskew write | at most 8, equal | 8 on all 16 lanes | 8 on all 16 lanes | 8 on all 16 lanes | 8 on all 16 lanes |
| release to crossing-buffer write | at most 9, equal | 9 on all 16 lanes (word 0 at 8) | 9 on all 16 lanes (word 0 at 8) | 9 on all 16 lanes | 9 on all 16 lanes |
| sample sets at D = 16 | 16.6 a microsecond or more | 16.672 (testbench run `+test=workload`) | 16.672 (testbench run `+test=workload`) | 16.672 | 16.672 |
| idle standard-cell power | at most 15% of full load | 4.8% (8.13 of 168.19 mW), an estimate | 4.8% (8.12 of 168.22 mW), an estimate | 4.9%, an estimate | 5.1%, an estimate |
| one-link total power | at most 40% of full load | 27.8% of 306.37 mW, an estimate | 27.8% of 306.39 mW, an estimate | 27.8% of 305.09 mW | 27.9% of 298.79 mW |
| full-load power | none | 306.37 mW without cell delays, 315.14 mW with typical delays and glitches, estimates | 306.39 mW without cell delays, 315.13 mW with typical delays and glitches, estimates | 305.09 and 314.10 mW | 298.79 and 305.44 mW |
| static IR drop, partition | at most 0.3% | 0.092% | 0.092% | 0.078% | 0.078% |
| static IR drop, top | at most 1.3% | VDD 1.060%, VSS 1.191% | VDD 1.060%, VSS 1.191% | VDD 1.055%, VSS 1.188% | VDD 1.040%, VSS 1.174% |
| memory BIST, 20 macros | pass | pass, 67,597 cycles | pass, 67,597 cycles | pass, 67,597 cycles | pass, 67,597 cycles |
| scan shift, 11 chains | pass, every flop on a chain or listed | pass, chains of 2371, 906, 194 and 4 x (2208, 204) flops; the 244 free spare flip-flops, and only they, off the chains | pass, chains of 2370, 906, 191 and 4 x (2208, 204) flops; the 248 spare flip-flops, and only they, off the chains | pass, 0 of 13,115 flops off a chain | pass, chains of 2370, 906, 191 and 4 x (2200, 204) |
| control outputs after reset | known | known after each reset | known after each reset | known | known |
| outline | 1,157,000 and 8,384,000 um2 | as 1.0, frozen against 1.2's DEF | as 1.0, frozen against its DEF | as 1.0 | partition 1709.76 x 676.62 um, die 2220.00 x 3776.22 um |
| utilization | partition 54% at the start | partition as 1.2 (63.0% routed); top 66.1% | partition 55.46% at the floorplan in 1.0's frozen outline, 63.0% routed; top 66.1% | partition 61.4%; top 66.0% | partition 53.9% at the floorplan, 59.4% routed; top 66.0% |
| partition clock insertion | within 0.12 ns of 1.0's (plan) | largest difference 0.106 ns (`link_clk`, slow corner) | largest difference 0.106 ns (`link_clk`, slow corner) | as 1.0 | the reference |
| spare cells | about 2% of each level's cells | as 1.2; top 15 in use, 489 free (with 144 tie cells) | partition 22 groups, 396 cells (1.8%); top 36 groups, 648 cells (2.1%) | none | none |
| global route of the top | no overflow before detailed routing | as 1.0 | as 1.0 (the top's layout is 1.0's) | as 1.0 | 1 track over on 1 gcell edge; detailed route clean (runs 020, 022) |
| crossing SRAM clock lead | about 0.5 ns | as 1.0 | as 1.0 | as 1.0 | 0.44 to 0.62 ns at every port (runs 020, 022) |
| partition SRAM clock lead | about 0.5 ns | as 1.2 | 0.69 to 0.71 ns | as 1.0 | 0.76 to 0.77 ns |
| partition cells | 15,000 planned, 30,000 ceiling | 16,719 (the 1.2 partition) | 16,719 with buffers and ties (synthesis) | 16,719 | 13,799 (14,484 with buffers and ties) |
| top's own cells, LANE_REACH = 16 | 16,000 planned, 32,000 ceiling | as 1.0 in the layout, with 15 spare cells in use; 19,496 in the 1.3 RTL's synthesis | as 1.0 (the top's RTL is 1.0's) | as 1.0 | 15,950 (19,390 with buffers, ties and macros) |
| mutants caught | 85% and 70% | partition 29/30 and 20/20, top 27/30 and 19/20 | partition 29/30 and 20/20, top 27/30 and 19/20 | the same | partition 29/30 and 19/20, top 27/30 and 19/20 |
| coverage, lines and branches | 90% | partition 100% and 100%, top 99.8% and 99.6% | partition 100% and 100%, top 99.8% and 99.6% | the same | the same |
| hand-off check | every row | 50 of 50 rows pass | 50 of 50 rows pass | 50 of 50 | 11 slack rows of 50 missed |

The power figures are estimates: they use the typical corner and the SRAM's
Liberty power, and all but one use activity from a gate-level run without
cell delays. The full-load figure with delays comes from a delay-annotated
run of the same test.

### What changed in release 1.3, and why

Reading the interface specification and the plan against release 1.2's RTL
found three faults that software can see at the register ring. Release 1.2's
spare cells let the top take the two that need logic without new base
layers; the partition does not change.

- Ring packets at the end of a ring reset (L14). A packet that started in
  the first `ring_clk` cycle after `ring_rst_n` rose lost its first two
  bytes, and the ring answered with garbled bytes until the first gap. A gap
  register in the top's ring input now drops, whole, a burst that is already
  running when the ring logic leaves reset. The first packet after a ring
  reset starts at the fourth edge or later.
- A record of a lost code-group sync (L15). The restart that a loss starts
  cleared CODE_ERROR and the STATUS sticky bits before a ring read could see
  them. STATUS bit 6, SYNC_LOST, is set by the loss and cleared only by
  `link_rst_n` and a LINK_ENABLE rise.
- The configuration copy at the end of `link_rst_n` (L16) read the ring
  registers with no spacing from a ring write. The interface specification,
  section Requests that meet, now bars configuration writes in the two
  `ring_clk` cycles after `link_rst_n` rises while a LINK_ENABLE bit is set;
  a LINK_ENABLE bit cleared and set again copies again. No logic changes for
  it.

The change is a scripted stage on release 1.2's routed top (eco/jrx_top,
`make release-top`). It joins 15 spare cells of seven groups, built of NAND2
and inverters alone and taking at most one flip-flop, one NAND2 and one
inverter from a group, so that every group keeps a free spare of each kind.
It routes the 51 changed nets on Metal1 to Metal5 with every other wire held,
and adds no cell and moves, resizes or removes none, fill included. The
sign-off command's `[frozen]` check against release 1.2's DEF keeps ports,
pins, pin order, outline, placement, base layers and the clock tree, with the
four spare flip-flops in use excepted, and `make check-masks` finds only
Metal1 to Metal5 and Via1 to Via4 changed in the GDS. The equivalence check
proves the changed netlist equal to the 1.3 RTL's synthesis. Runs 028 and 030
give the cells, nets and slack.

<img src="runs/jrx_top_metal.png" width="450" alt="the new nets of release 1.3 in the top's west column and south strip">

Figures that moved, with their reasons:

- The top's scan chains: chain 0 (`link_clk`) has 2371 flops and chain 2
  (`ring_clk`) 194, with the four new flip-flops. 244 spare flip-flops are
  off the chains, against 248.
- Setup in `shift` at the top fell from +1.060 to +0.983 ns (flat the same).
  The worst path there is the configuration copy's crossing from DECIM_HIGH
  bit 2, bounded at 7.5 ns, whose cells are unchanged. The decode net
  `net7541`, which gained a branch to the new NAND2 in group 32, now runs
  beside the first wire of that path's buffer chain and couples 16.6 fF into
  it at the slow corner. The `func` and `mbist` worst, +0.349 ns, is
  elsewhere and unchanged.
- Full-load power is 306.37 mW against 306.39 mW, and 315.14 mW with delays
  against 315.13 mW; the top's own sign-off figure rose from 254.34 to
  254.36 mW. The change in the full-load figure lies within the run's
  activity changes and was not traced further.
- The top's sign-off figures moved by the new registers: 35,551 timed
  endpoints (35,515), 10,708 excepted (10,694), and 19,496 cells in the 1.3
  RTL's synthesis (19,390), which the top's layout does not use but the
  equivalence check reads. Setup in `func` and hold are release 1.2's:
  +0.349 ns and +0.131 ns.
- Bench runs: the ring, resets and relink runs take 20 to 46 us more
  simulated time with the new cases; the 12 runs take 13.0 s of the bench's
  40 s.

Spare cells used and left (run 030):

| level | groups | spare cells | in use | free | tie cells |
|---|---|---|---|---|---|
| `jrx_link` | 22 | 308 | 0 | 308 | 88 |
| `jrx_top` | 36 | 504 | 15 | 489 | 144 |

The top's cells in use are listed in eco/jrx_top/metal_used.txt and in the
integration guide's spare cell table. The free spares reach every logic cell
within 225.0 um (partition, bound 250 um) and 344.5 um (top, bound 400 um),
as in release 1.2.

The sign-off command's frozen check gave `cells_added` 612 at the 1.2 top,
where 648 cells were placed (36 groups of 18). Its netlist of the final
layout writes each group's `sg13g2_tiehi`, which has no input and drives
nothing, with no connection, and those 36 are the only added cells without a
connected pin: 648 less 36 is 612 (run 028). At the 1.3 top it counts 0
cells added, removed, resized or moved, and 51 nets routed again.

### How release 1.3 is built

`make signoff` builds everything from rtl/ and runs both sign-off
configurations and every project script.

- `make gds-link` runs the flow on rtl/ to the partition's GDS, with the
  spare groups created after scan stitching. Make stops the top's change
  unless the partition's DEF has release 1.2's sha1 (f69d40ad).
- `make release-1.0` takes commit bc5518e out of the repository history with
  `git archive` into build/release-1.0/tree and runs that commit's own make at
  4 threads. Make compares both final DEF files with the release run's sums
  (partition 4ccbfb98, top 1cfe7c6a) and stops on a difference, or with a
  message when the history lacks the commit. A clone needs the full history.
- `make release-top` places and routes the top's spare cells on release 1.0's
  routed top, stops unless that top has release 1.2's sha1 (369c9480), makes
  the metal-only change of release 1.3 on it (eco/jrx_top/metal*.tcl) and
  writes both GDS files with the partition.
- `make check-masks` compares the top's GDS with release 1.2's layer by layer,
  and `make metal-paths` times the paths through the spare cells in use.
- `make handoff` builds the views of both levels and `make check-handoff`
  checks them.
- signoff/jrx_link.toml and signoff/release/jrx_top.toml sign off release
  1.3, the partition with a `[frozen]` table whose start is the release 1.0
  DEF, the top with one whose start is the release 1.2 DEF.
  signoff/extra/jrx_top.toml runs the kit's extra DRC rules on the top.
- `make full-flow` runs the flow at the top too, a fallback that is not the
  released top layout.

To rebuild the earlier releases:

- `make release-1.2` takes commit c9fc128 out of the history into
  build/release-1.2/tree and runs that commit's make, which builds release 1.0
  from the same history in turn, and stops unless both final DEF files match
  run 027's (partition f69d40ad, top 369c9480). It took 7 min 30 s (run 028).
  Run `make handoff signoff THREADS=4` there for its views and sign-off.
- `make release-1.1` does the same for commit c507eb1 and run 025's DEF files
  (partition 9dcfdfc3, top 1cfe7c6a), in 8 min 9 s (run 028).
  `make check-top-unchanged` runs release 1.1's own check in that tree.
- `make release-1.0` rebuilds release 1.0 as above; run `make handoff signoff
  THREADS=4` in build/release-1.0/tree for its views and sign-off.

| view | `jrx_link` | `jrx_top` |
|---|---|---|
| GDS | build/jrx_link/final.gds | build/release/jrx_top/final.gds |
| LEF | build/release/views/jrx_link.lef | build/release/views/jrx_top.lef |
| Liberty, slow, typ and fast | build/release/views/jrx_link_{slow,typ,fast}.lib | build/release/views/jrx_top_{slow,typ,fast}.lib |
| final netlist | build/release/views/jrx_link.v | build/release/views/jrx_top.v |
| SPEF, one an extraction corner | build/release/views/jrx_link_{slow,typ,fast}.spef | build/release/views/jrx_top_{slow,typ,fast}.spef |
| SDC, one a mode | build/release/views/jrx_link_{func,mbist,shift}.sdc | build/release/views/jrx_top_{func,mbist,shift}.sdc |

### Open items

These stand as in release 1.2; release 1.3 does not take them on.

- The top's global route ends one track over the adjusted capacity on one
  gcell edge, against the target of none (run 020). The edge has free tracks
  and detailed routing ends clean.
- The VSS drop of the top rose from 1.131% to 1.174% with the narrower rail
  stacks that cleared the global route (run 020), and is 1.191% in 1.2 and
  1.3.
- The hold cells ahead of the crossing SRAMs' inputs did not fall with the
  0.5 ns lead: 264 cells (2417 um2) against 249 in run 014 (run 020).
- Density rules and the stricter antenna deck for a hardened block's pins
  were not run.
- Four mutants at the top (23, 28, 30 and 98) are argued equivalent by
  reasoning alone, since the check's proof did not decide them (review rows
  L10 to L13), and mutant 17 at the partition survives with its reason (row
  L9).
- The partition keeps the outline fixed at RTL freeze, which was sized for
  54% starting utilization of the release 1.0 netlist. The release 1.1
  netlist, with its checkers, starts at 55.46% in that outline (run 027),
  against the 54% that the specification gives.

New in 1.3, from the runs and from reading the change:

- The spares have now been used once. In two west column groups the first
  flip-flop's pins, and in a third the first inverter's output, were hemmed
  in by the released wires, so the change took the group's second cell
  (run 028). Other spares may be as hard to reach.
- The testbench does not see SYNC_LOST's synchronizer lose its reset or a
  stage, since a ring read comes long after either has settled, nor which
  wins when a loss and a LINK_ENABLE rise fall in the same link cycle (the
  rise, as specified). Three of 14 mutants written into the new logic by
  hand pass it for these reasons (run 028).
- The configuration case writes at one point of the window after the end of
  `link_rst_n`; it does not sweep across the copy edge, and it tests the
  rule for software, so it passes on release 1.2 too.
- The mask comparison works on merged shapes, so a change that lies wholly
  under other shapes of the same layer does not show; the frozen check and
  the splice's net-by-net comparison cover the wiring.

## Release 1.2

Release 1.2 is commit c9fc128, signed off by run 027.

### What changed in release 1.2, and why

A fault found after the base layers are fixed can only be mended with new
base layers unless spare cells stand ready, so both levels now carry groups
of them from this base-layer release on. Release 1.1 had also left the
partition's setup slack at +0.200 ns, and its partition came from a chain of
builds (release 1.0 from the history, then the ECO) and not from rtl/ by the
flow. Release 1.2 clears both.

- Spare cells. A group holds two flip-flops with reset and scan, two NAND2,
  a NOR2, AND2, OR2, XOR2, MUX2 and AND-OR, two inverters, a buffer and a
  spare tie-high, with four tie-low cells for its 31 inputs (18 cells,
  269 um2). The partition has 22 groups (5,908 um2 with ties) on grids over
  the lane logic and the middle band, and the top 36 (9,667 um2) over the
  west and east columns and the north and south strips. Every logic cell lies
  within 250 um (partition) and 400 um (top), Manhattan, of a spare of every
  kind; the farthest lie 225.0 um and 344.5 um away. The SHADDOCK-JRX plan,
  section Spare cells, gives the ties, the layers a change may use and how
  scan, equivalence, power and the views treat them, and the integration
  guide lists every group's place.
- Partition. The flow builds it from rtl/ with release 1.0's 177 rows, so
  ports, pins, pin order and outline pass the sign-off command's `[frozen]`
  check against the release 1.0 DEF, and the project's grid check finds the
  Metal5 and TopMetal1 supply wiring shape for shape as in 1.0. Both clock
  roots are `sg13g2_buf_8`, as in 1.0, the setup repair aims at 1.0's slack,
  and a weak driver of an SRAM clock feed is made strong.
- Top. A scripted change of release 1.0's routed database places the groups
  in free sites with every released cell locked (648 cells added, none
  removed, resized or moved), routes their 144 tie nets and fills the rows
  again. Its `[frozen]` check against the release 1.0 DEF keeps ports, pins,
  pin order, outline, clock tree and placement, with the spare cells as the
  listed exception, and replaces `make check-top-unchanged`.
- New project checks: the spare cell check, the partition's grid against
  release 1.0's, and the partition's clock insertion against release 1.0's
  within 0.12 ns, a tolerance that the plan derives from the top's paths
  across the partition pins (`make boundary-slack`). The flat timing, delayed
  power and hand-off checks now count only drivers on a net as missing
  parasitics, since the spare cells' outputs drive none.

Partition clock insertion from the timing views, release 1.0 against 1.2,
both made from the routed layouts the same way (`max_clock_tree_path`, rise,
at a 0.1 ns input slew; the check compares min and max, rise and fall, at
four slews):

| pin | slow | typ | fast |
|---|---|---|---|
| `link_clk` | 1.475 / 1.554 ns | 0.941 / 0.997 ns | 0.636 / 0.677 ns |
| `ring_clk` | 0.606 / 0.589 ns | 0.419 / 0.395 ns | 0.310 / 0.287 ns |

Figures that moved, with their reasons:

- Partition setup rose from +0.200 to +1.559 ns, 0.13 ns short of release
  1.0's +1.689 ns. The flow now sizes the release 1.1 checkers' paths, which
  the ECO could not, and with the repair aimed at 1.0's slack they left the
  worst five. The worst path is now lane 0's deskew SRAM read into the BIST
  capture registers, whose gated tree arrives ahead of the mean; the SRAMs
  lead their registers by 0.69 to 0.71 ns against 0.76 ns in 1.0 (run 026
  gives the four builds that were tried).
- Partition hold fell from +0.124 to +0.116 ns, the sign-off command's
  figure, with a new tree and repair.
- Partition cell area rose from 312,926 to 331,035 um2 and its power from
  48.72 to 49.12 mW, with the repair toward 1.0's slack and the spare cells.
  Utilization is 63.0% routed, against 61.4%.
- The partition's drop rose from 0.078% to 0.092% with its denser placement.
  The top's rose to VDD 1.060% and VSS 1.191% with the partitions' current.
- Full-load power rose by 1.30 mW (zero delay) and 1.03 mW (delays), the
  four partitions' share. The top's own cells add only the spares' leakage.
- The partition's scan chains are stitched afresh by the flow, so their order
  differs from 1.1's, with the same lengths.

`make release-1.2` rebuilds it (see above).

## Release 1.1

Release 1.1 is commit c507eb1, signed off by run 025: a functional ECO of
release 1.0's layouts that fixed two faults at registers that software reads
(review findings L6 and L7). `make release-1.1` rebuilds it.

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
| `make release-1.0`, `make release-1.1`, `make release-1.2` | the earlier releases' routed layouts from their commits, checked by sha1 |
| `make check-top-unchanged` | release 1.1's check that its top is release 1.0's, in the release 1.1 tree |
| `make gds-link`, `make release-top` | the partition by the flow, release 1.2's top with the spare cells, and release 1.3's metal-only change of it |
| `make check-masks`, `make metal-paths`, `make picture-metal` | the top's GDS against release 1.2's by layer, the slack through the spare cells in use, and the picture of the change |
| `make check-link-grid`, `make check-link-clock`, `make boundary-slack` | the partition's grid and clock insertion against release 1.0's, and the top's margins across the partition pins |
| `make spare-table`, `make picture-spares` | the integration guide's spare cell table and the pictures of the spare groups |
| `make full-flow` | the whole flow at the top too, a fallback that is not the released top layout |
| `make place-link`, `make place-top` | each level to detailed placement |
| `make route-link gds-link views-link` | the partition to GDS and its views |
| `make gds-top views-top` | the top to GDS and its views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels of release 1.3 |
| `make signoff` | both levels, the sign-off command at each level, and the project's own checks |
| `make check-handoff` | checks the hand-off views as an integrator reads them |
| `make picture-congestion-top` | the congestion picture of the top's global route |

Build outputs go to `build/`, which you can make a link to a larger disk.
