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

Release 1.6 is commit 155b458. It mends a fault of release 1.5 that
delivered sample sets of an earlier stream again after a restart with
`emu_clk` stopped (design review, row L28), and it meets the requirements'
lane pin to deskew write of 8 cycles on every bit's path, which release 1.5
missed by one cycle for a word's first bit (row L29). Both levels are laid
out again from rtl/ by the flow. The top's ports, pins, outline and budgets
and the partition's pins are kept. It replaces release 1.5 in the chip.

Run 044 signs it off: one `make signoff` on a fresh clone, with an empty
build folder and home, ends `SIGNOFF PASS` at jrx_link (30 checks) and
jrx_top (32, with the faults check planting all five testbench faults), and
every project script passes (13 passed, 1 with no limit). `signoff run
--release` passes at both levels (31 and 33 checks), the kit's extra DRC
rules (862) find no marker on the top's GDS, and `make check-handoff`
passes 92 of 92 rows. The final DEF files are run 043's (partition f839fb01, top
e61518ec). The run records 043 and 044 in runs/ give the commands, times and
report excerpts.

Release 1.4's own targets, which the locked limits do not hold, are in the
first rows: standard-cell power at full load at most 151.4 mW (10% below
release 1.3's 168.19 mW, on the same workload run and power script), total
power at full load not above release 1.3's, and at least +0.15 ns of setup
and +0.10 ns of hold in every mode, at each level and in the flat timing.
Release 1.6 keeps them. Releases up to 1.4.1 counted the lane latency as the
fewest register stages from a pin, which gave 8 where a word's first bit
takes 9 with their aligner.

| target | limit | release 1.6 | release 1.5 | release 1.4.1 | release 1.4 | release 1.3 | release 1.2 | release 1.1 | release 1.0 |
|---|---|---|---|---|---|---|---|---|---|
| standard-cell power at full load | at most 151.4 mW (release 1.4's own) | 143.73 mW, 14.5% below 1.3, an estimate | 148.11 mW, 11.9% below 1.3, an estimate | 148.66 mW, 11.6% below 1.3, an estimate | 149.18 mW, 11.3% below 1.3, an estimate | 168.19 mW | 168.22 mW | | |
| total power at full load | not above 306.37 mW (release 1.4's own) | 281.90 mW, of which SRAMs 138.18 mW | 286.28 mW, of which SRAMs 138.18 mW | 286.83 mW, of which SRAMs 138.18 mW | 287.34 mW, of which SRAMs 138.18 mW | 306.37 mW | | | |
| setup, slow corner, OCV 5% | 0 ns or more | partition +1.527 ns, top +0.199 ns; flat +0.197 ns (func, mbist), +1.042 ns (shift, capture) | partition +1.586 ns, top +0.228 ns; flat +0.227 ns (func, mbist), +0.776 ns (shift, capture) | partition +1.605 ns, top +0.259 ns; flat +0.259 ns (func), +0.402 ns (mbist), +0.630 ns (shift, capture) | partition +1.605 ns, top +0.195 ns; flat +0.194 ns (func), +0.572 ns (mbist), +0.760 ns (shift, capture) | partition +1.559 ns, top +0.349 ns; flat +0.349 ns (func, mbist), +0.983 ns (shift) | partition +1.559 ns, top +0.349 ns; flat +0.350 ns (func, mbist), +1.060 ns (shift) | partition +0.200 ns, top +0.349 ns; flat +0.199 ns, +1.060 ns | partition +1.689 ns, top +0.349 ns; flat +0.350 ns, +1.060 ns |
| hold, slow and fast | 0 ns or more | partition +0.150 ns, top +0.141 ns; flat +0.133 ns | partition +0.148 ns, top +0.137 ns; flat +0.138 ns | partition +0.150 ns, top +0.134 ns; flat +0.136 ns | partition +0.150 ns, top +0.121 ns; flat +0.118 ns | partition +0.116 ns, top +0.131 ns; flat +0.119 ns | partition +0.116 ns, top +0.131 ns; flat +0.119 ns | partition +0.124 ns, top +0.131 ns; flat +0.124 ns | partition +0.119 ns, top +0.131 ns; flat +0.122 ns |
| lane pin to deskew write | at most 8 on every bit's path, equal | 8 on every pin bit's path of all 16 lanes, from the load of the pin word that holds a word's first bit | 9 on the path of a word's first bit and 8 on its other bits, all 16 lanes (run 043) | 8 on all 16 lanes | 8 on all 16 lanes | 8 on all 16 lanes | 8 on all 16 lanes | 8 on all 16 lanes | 8 on all 16 lanes |
| release to crossing-buffer write | at most 9, equal | 9 on all 16 lanes (word 0 at 8) | 9 on all 16 lanes (word 0 at 8) | 9 on all 16 lanes (word 0 at 8) | 9 on all 16 lanes (word 0 at 8) | 9 on all 16 lanes (word 0 at 8) | 9 on all 16 lanes (word 0 at 8) | 9 on all 16 lanes | 9 on all 16 lanes |
| sample sets at D = 16 | 16.6 a microsecond or more | 16.672 (testbench run `+test=workload`) | 16.672 (testbench run `+test=workload`) | 16.672 (testbench run `+test=workload`) | 16.672 (testbench run `+test=workload`) | 16.672 (testbench run `+test=workload`) | 16.672 (testbench run `+test=workload`) | 16.672 | 16.672 |
| idle standard-cell power | at most 15% of full load | 4.2% (6.02 of 143.73 mW), an estimate | 3.9% (5.83 of 148.11 mW), an estimate | 4.4% (6.48 of 148.66 mW), an estimate | 3.8% (5.63 of 149.18 mW), an estimate | 4.8% (8.13 of 168.19 mW), an estimate | 4.8% (8.12 of 168.22 mW), an estimate | 4.9%, an estimate | 5.1%, an estimate |
| one-link total power | at most 40% of full load | 27.4% of 281.90 mW, an estimate | 27.1% of 286.28 mW, an estimate | 27.3% of 286.83 mW, an estimate | 27.0% of 287.34 mW, an estimate | 27.8% of 306.37 mW, an estimate | 27.8% of 306.39 mW, an estimate | 27.8% of 305.09 mW | 27.9% of 298.79 mW |
| full-load power | none | 281.90 mW without cell delays, 290.62 mW with typical delays and glitches, estimates | 286.28 mW without cell delays, 295.00 mW with typical delays and glitches, estimates | 286.83 mW without cell delays, 295.12 mW with typical delays and glitches, estimates | 287.34 mW without cell delays, 295.74 mW with typical delays and glitches, estimates | 306.37 mW without cell delays, 315.14 mW with typical delays and glitches, estimates | 306.39 mW without cell delays, 315.13 mW with typical delays and glitches, estimates | 305.09 and 314.10 mW | 298.79 and 305.44 mW |
| static IR drop, partition | at most 0.3% | 0.09% (VDD), 0.06% (VSS) | 0.08% (VDD), 0.06% (VSS) | 0.08% (VDD), 0.06% (VSS) | 0.08% (VDD), 0.06% (VSS) | 0.092% | 0.092% | 0.078% | 0.078% |
| static IR drop, top | at most 1.3% | VDD 1.18%, VSS 1.04% | VDD 1.13%, VSS 1.09% | VDD 1.01%, VSS 1.00% | VDD 1.04%, VSS 0.99% | VDD 1.060%, VSS 1.191% | VDD 1.060%, VSS 1.191% | VDD 1.055%, VSS 1.188% | VDD 1.040%, VSS 1.174% |
| memory BIST, 20 macros | pass | pass, 67,597 cycles | pass, 67,597 cycles | pass, 67,597 cycles | pass, 67,597 cycles | pass, 67,597 cycles | pass, 67,597 cycles | pass, 67,597 cycles | pass, 67,597 cycles |
| scan shift, 11 chains | pass, every flop on a chain or listed | pass, chains of 2292, 909, 197 and 4 x (2051, 204) flops; the 248 free spare flip-flops, and only they, off the chains | pass, chains of 2292, 909, 197 and 4 x (2211, 204) flops; the 248 free spare flip-flops, and only they, off the chains | pass, chains as 1.4; the 248 free spare flip-flops, and only they, off the chains | pass, chains of 2372, 906, 194 and 4 x (2210, 204) flops; the 248 free spare flip-flops, and only they, off the chains | pass, chains of 2371, 906, 194 and 4 x (2208, 204) flops; the 244 free spare flip-flops, and only they, off the chains | pass, chains of 2370, 906, 191 and 4 x (2208, 204) flops; the 248 spare flip-flops, and only they, off the chains | pass, 0 of 13,115 flops off a chain | pass, chains of 2370, 906, 191 and 4 x (2200, 204) |
| control outputs after reset | known | known after each reset | known after each reset | known after each reset | known after each reset | known after each reset | known after each reset | known | known |
| outline | 1,157,000 and 8,384,000 um2 | as 1.0, frozen against 1.3's DEF at both levels with ports, pins and pin order, the partition's `link_sync_n` excepted | as 1.0, frozen against 1.3's DEF at both levels with ports, pins and pin order, the partition's new `link_sync_n` excepted | as 1.0, frozen against 1.3's DEF at both levels with ports, pins and pin order | as 1.0, frozen against 1.3's DEF at both levels with ports, pins and pin order | as 1.0, frozen against 1.2's DEF | as 1.0, frozen against its DEF | as 1.0 | partition 1709.76 x 676.62 um, die 2220.00 x 3776.22 um |
| utilization | partition 54% at the start | partition 64.8% routed; top 66.1% | partition 64.3% routed; top 66.1% | partition as 1.4 (64.3% routed); top 66.1% | partition 64.3% routed; top 66.1% | partition as 1.2 (63.0% routed); top 66.1% | partition 55.46% at the floorplan in 1.0's frozen outline, 63.0% routed; top 66.1% | partition 61.4%; top 66.0% | partition 53.9% at the floorplan, 59.4% routed; top 66.0% |
| partition clock insertion | within 0.12 ns of 1.0's (plan) | no longer held, as 1.4 | no longer held, as 1.4 | as 1.4 | no longer held: the top is laid out again against the new partition's views | largest difference 0.106 ns (`link_clk`, slow corner) | largest difference 0.106 ns (`link_clk`, slow corner) | as 1.0 | the reference |
| spare cells | about 2% of each level's cells | partition 22 groups, top 36 groups, all free; reach 226.3 um (partition) and 342.5 um (top) | partition 22 groups, top 36 groups, all free; reach 230.5 um (partition) and 343.4 um (top) | as 1.4, all free; reach 224.6 um (partition) and 343.1 um (top) | partition 22 groups, 396 cells (1.45% spares); top 36 groups, 648 cells (1.72% spares); all free | as 1.2; top 15 in use, 489 free (with 144 tie cells) | partition 22 groups, 396 cells (1.8%); top 36 groups, 648 cells (2.1%) | none | none |
| global route of the top | no overflow before detailed routing | no overflow; 1 gcell edge 1 track over its adjusted capacity, with free tracks | no overflow; 7 gcell edges 1 track over their adjusted capacity, all with free tracks | no overflow; one gcell edge 1 track over its adjusted capacity with free tracks, as in 1.4 | no overflow | as 1.0 | as 1.0 (the top's layout is 1.0's) | as 1.0 | 1 track over on 1 gcell edge; detailed route clean (runs 020, 022) |
| crossing SRAM clock lead | about 0.5 ns | port A 0.464 to 0.510 ns; port B 0.441 to 0.505 ns in func and 0.498 to 0.517 ns in mbist (the flow's extraction) | port A 0.465 to 0.508 ns; port B 0.476 to 0.497 ns in func and 0.476 to 0.495 ns in mbist (the flow's extraction) | port A 0.493 to 0.519 ns; port B 0.484 to 0.510 ns in func and 0.483 to 0.511 ns in mbist (the flow's extraction) | port A 0.76 to 0.89 ns; port B 0.44 to 0.66 ns in func and 0.76 to 0.98 ns in mbist (the flow's extraction) | as 1.0 | as 1.0 | as 1.0 | 0.44 to 0.62 ns at every port (runs 020, 022) |
| partition SRAM clock lead | about 0.5 ns | 0.463 to 0.515 ns (the flow's extraction) | 0.495 to 0.522 ns (the flow's extraction) | as 1.4 | 0.49 to 0.50 ns (the flow's extraction) | as 1.2 | 0.69 to 0.71 ns | as 1.0 | 0.76 to 0.77 ns |
| clock spread, slow corner | at most 0.25 ns for every clock (plan) | partition `link_clk` 0.116 ns, `ring_clk` 0.019 ns; top `link_clk` 0.158 ns, `emu_clk` 0.090 ns, `ring_clk` 0.034 ns | partition `link_clk` 0.138 ns, `ring_clk` 0.016 ns; top `link_clk` 0.158 ns, `emu_clk` 0.058 ns, `ring_clk` 0.040 ns | partition as 1.4; top `link_clk` 0.149 ns, `emu_clk` 0.057 ns, `ring_clk` 0.016 ns | partition `link_clk` 0.164 ns, `ring_clk` 0.030 ns; top `link_clk` 0.159 ns, `emu_clk` 0.075 ns, `ring_clk` 0.018 ns | not held | not held | not held | not held |
| synchronizer stage distance | at most 20 um (plan) | partition 9.54 um, top 16.80 um | partition 12.30 um, top 9.96 um | partition 18.96 um, top 9.48 um | partition 18.96 um, top 9.54 um | not held | not held | not held | not held |
| hold cells ahead of SRAM inputs | none | partition 371, top 377 | partition 363, top 393 | partition 367, top 363 | partition 367, top 199 | top 264 | | | |
| partition cells | 15,000 planned, 30,000 ceiling | 16,777 with buffers and ties (synthesis) | 16,918 with buffers and ties (synthesis) | as 1.4 | 16,799 with buffers and ties (synthesis) | 16,719 (the 1.2 partition) | 16,719 with buffers and ties (synthesis) | 16,719 | 13,799 (14,484 with buffers and ties) |
| top's own cells, LANE_REACH = 16 | 16,000 planned, 32,000 ceiling | 19,766 with buffers, ties and macros (synthesis); 31,264 placed | 19,683 with buffers, ties and macros (synthesis); 32,332 placed | 19,753 with buffers, ties and macros (synthesis, as 1.4); 31,642 placed | 19,753 with buffers, ties and macros (synthesis); 31,264 placed | as 1.0 in the layout, with 15 spare cells in use; 19,496 in the 1.3 RTL's synthesis | as 1.0 (the top's RTL is 1.0's) | as 1.0 | 15,950 (19,390 with buffers, ties and macros) |
| mutants caught | 85% and 70% | partition 29/30 and 19/20, top 27/30 and 19/20, with the testbench alone | partition 29/30 and 19/20, top 27/30 and 19/20, with the testbench alone | partition 29/30 and 19/20, top 27/30 and 20/20, and the same at the release with the testbench alone | partition 29/30 and 19/20; top 27/30 and 20/20 with the extra bench; at the release, with the testbench alone, top 27/30 and 19/20, partition 29/30 and 19/20 | partition 29/30 and 20/20, top 27/30 and 19/20 | partition 29/30 and 20/20, top 27/30 and 19/20 | the same | partition 29/30 and 19/20, top 27/30 and 19/20 |
| coverage, lines and branches | 90% | partition 100% and 99.74%, top 99.85% and 99.37% | partition 100% and 99.74%, top 99.85% and 99.36% | as 1.4 | partition 100% and 99.7%, top 99.85% and 99.35% | partition 100% and 100%, top 99.8% and 99.6% | partition 100% and 100%, top 99.8% and 99.6% | the same | the same |
| hand-off check | every row | 92 of 92 rows pass, four modes at three corners: every slack row equals sign-off's; the top's Liberty arcs lie within 19.2 ps of the routed top at 0.3 pF | 92 of 92 rows pass, four modes at three corners: every slack row equals sign-off's; the top's Liberty arcs lie within 18.7 ps of the routed top at 0.3 pF | 92 of 92 rows pass, four modes at three corners: every slack row equals sign-off's; the top's Liberty arcs lie within 16.4 ps of the routed top at 0.3 pF | 80 of 92 rows pass, four modes at three corners: every slack row equals sign-off's, and the top's Liberty views miss 8 arcs of `sync_n[2]` and `sync_n[3]` at the largest load, 0.3 pF, by 56 to 139 ps; 92 of 92 on run 033's layouts (run 035) | 50 of 50 rows pass | 50 of 50 rows pass | 50 of 50 | 11 slack rows of 50 missed |
| port buffer distance | at most 16 um (plan) | partition 12.30 um, top 13.92 um, every signal port buffered | partition 11.88 um, top 9.96 um, every signal port buffered | partition 15.24 um, top 12.90 um, every signal port buffered | top 380.16 um, 13 ports over 16 um | | | | |
| reset domains (project check) | no register cleared at a moment of its clock while one that it feeds stays uncleared | 0 of 30,940 paths | 0 of 30,792 paths | 10,797 paths (release 1.4.1's RTL) | | | | | |

The power figures are estimates: they use the typical corner and the SRAM's
Liberty power, and all but one use activity from a gate-level run without
cell delays. The full-load figure with delays comes from a delay-annotated
run of the same test.

<img src="runs/jrx_top_route.png" width="240" alt="routed top level of release 1.6">

Full-load power by group, typical corner, zero delay, the same workload run
and power script (runs 042 and 044):

| group | release 1.5 | release 1.6 | change |
|---|---|---|---|
| sequential | 70.51 mW | 64.80 mW | -8.1% |
| combinational | 50.13 mW | 52.37 mW | +4.5% |
| clock tree and gates | 27.47 mW | 26.56 mW | -3.3% |
| standard cells | 148.11 mW | 143.73 mW | -3.0% |
| total | 286.28 mW | 281.90 mW | -1.5% |

### What changed in release 1.6, and why

Reading release 1.5 at its ports and against the requirements found two
faults (design review, rows L28 and L29). Each is mended at its cause:

- The crossing-buffer reader's view of the writer over a flush (L28). With
  the reader idle and `emu_clk` stopped from before a restart until after
  it, the reader kept its synchronized copies of the writer's pointer,
  alive flag and link-off flags, which only `emu_rst_n` cleared. The
  closed emulator clock gate passes only the last two edges of the
  reader's clear, so the copy of the write pointer still held its old
  value when the clear ended, and the reader read address 0 before the
  writer had written it. The port then delivered sets of the earlier
  stream again, and the reader ran ahead of the writer. `link_rst_n`
  reaches the reader by the same path. Each side's synchronized copies of
  the other side's pointer and flags now pass `jrx_sync_clear`, which its
  own clear empties, in the reader and in the writer, and the decoded
  pointers take the clear too. Test: `stopped_flush`, eight restarts with
  the port idle and the clock stopped across the flush (trials 2 to 7
  failed on 1.5).
- The lane latency (L29). The aligner cut every word from its two history
  words, so a word's first bit passed one register more than its other
  bits and reached the deskew SRAM at edge 9, counted from the load of the
  pin word that holds it. The latency script counted the fewest register
  stages (8). The aligner now cuts each word from the partition input
  register and one history word, and on a boundary move it cuts the
  current window at the new offset, so the offsets that the words are cut
  at follow each other as before. Every bit of every word is written at
  edge 8. The latency script counts every pin bit's path through the
  history register (8) and around it (7), and fails any other pair: 9 and 8
  on release 1.5's netlists.

The interface specification now gives the flush's figures of this design:
the reader is cleared at the third `emu_clk` edge after a flush or link
reset starts and up to two sets that it had read by then follow whole, and
the writer takes sets again within three `link_clk` cycles of the reader's
alive flag, which rises at the sixth `emu_clk` edge after the reset or
flush ends. Every lane edge of the start-up counts from the pin word that
holds a word's first bit.

The fault that the testbench sees is planted again by sign-off's `faults`
check from tests/faults/stale_reader_copy.patch and fails its run. The
clearing of the writer's copies has no test that fails without it: `link_clk`
never stops, and the writer's clear lasts longer than its synchronizers take
to follow the reader's pointer, which the pointer reset clears at once.

Figures that moved against release 1.5, with their reasons:

- The standard cells draw 143.73 mW at full load against 148.11 mW (run
  044). The registers draw 64.80 mW against 70.51 mW, since each lane keeps
  one history word and not two (640 registers fewer in all). The logic
  draws 52.37 mW against 50.13 mW. The aligner's window and its move now
  read the partition input register, and the rise was not traced further.
- Setup at the partition fell from +1.586 to +1.527 ns and at the top from
  +0.228 to +0.199 ns, both above release 1.4's own +0.15 ns. The top's
  worst path runs from a LANE_SELECT register to a crossbar register (run
  044). Both levels were laid out again, and the paths were not traced
  against 1.5's.
- The top's static IR drop reads 1.18% (VDD) and 1.04% (VSS) against 1.13%
  and 1.09%, within the 1.3% limit. Its cause was not traced.
- The largest synchronizer stage distance at the top rose from 9.96 to
  16.80 um (`u_link_reset`), within the plan's 20 um.

### Testbench additions of release 1.6

Each addition joins an existing run, since sign-off takes at most twelve
runs, so each level still runs the same twelve runs and the
`+test=workload` stimulus is unchanged.

| run | what it checks | message on release 1.5, or on the mutant |
|---|---|---|
| `+test=flush+stopped_flush` | eight restarts at D = 16 and 31 with the port idle, the emulator clock gate closed and `emu_clk` stopped from before the restart, the clock running again 200 ns and 1 us after the restart, at the release and 3 us after it; every set after the restart must be of the new stream, in order | `model: unexpected set 57 of segment 4 (D = 31, links 1111, zeroed 0000): c0 5e28/eaa2 ...`, trials 2 to 7 |
| `+test=startup+sysref_copy` | in each of the six startup cases, the latest lane's deskew fill at the release lies within one multiframe above RELEASE_DELAY multiframes of K/2 words (design review, row L30) | release 1.5 passes; mutant 1 of the top's release draw, planted by hand: `latest lane fill 48 at RELEASE_DELAY = 0 and K = 10, expected 1 to 13`, all six cases |

The model lets up to four sets of the earlier stream follow a flush or
link reset in order, two at the port and two that the reader read before
its clear, as the interface specification states. The align test's
overflow rounds run at RELEASE_DELAY = 15 and K = 32, outside the
specification's limits, and relied on the old lane depth to fill the
fullest lane to 254. They now delay every lane so that it stands at 254
whatever the depth.

### How release 1.6 is built

As release 1.5: `make signoff` builds both levels from rtl/ and runs both
sign-off configurations and every project script, and `make
check-handoff` checks the views. Release 1.5 is commit b4493cb, built by
that commit's own `make`.

The scripted layout changes of earlier releases stand in eco/ and
scripts/eco/: the spare cells and the metal-only change of the top, with
the mask comparison and their checks. Release 1.6's layouts do not use
them, and neither the build nor CI runs them. They run at commit d03bfa2
(release 1.3), where they stand as here but for
eco/jrx_top/metal_picture.tcl, which commit b7ba002 added to draw the
change; `make release-1.3` builds that release from its own commit.

### Open items

- Up to two sets that the reader read before a flush or link reset cleared
  it, at the third `emu_clk` edge after the flush or reset starts, may
  follow at the port, whole. The interface specification states it.
- The stale ILAS test catches the fault only at the write offsets 3 to 6
  and the loss offsets 14 to 18 on release 1.4.1; the other offsets meet no
  stale /R/. Planted in release 1.6's RTL, whose lane path is one stage
  shorter, it fails the write offsets 4 to 6 and the loss offsets 14, 15
  and 17 (bench run `+test=relink+sync_lost+stale_ilas`). The write sweep,
  1 to 6, does not reach offset 7. The SYSREF copy test runs in continuous
  mode with a period that is a multiple of both K/2, where an edge before
  and after the copy look alike, and checks `sync_n`'s phase, not the
  marks of the delivered sets. Each new test runs at one seed.
- The stopped-flush test runs the clock again at four points, two of them
  within the flush, where release 1.5 also passes. The clearing of the
  writer's copies of the reader's pointer and alive flag is argued by
  reasoning alone, since no test fails without it while `link_clk` runs.
- The reset domain check reads the synthesized top in `func` only, and
  not the partitions' insides; it recognizes a synchronizer's first stage
  by its `stage1` name.
- The top's mutants of review rows L10, L12, L13, L27 and L31 and the
  partition's two of row L21 are argued by reasoning alone.
- The top's IR rise to 1.18% (VDD) was not traced.
- A SYNC_LOST synchronizer without reset passes the testbench (review row
  L15).
- The flow's seeds were not swept.
- The `capture` mode's removal margins rest on the tester moving no input
  earlier than 4 ns after a clock edge (the plan, section Scan capture).
- The top's sign-off times every mode with the partition's `func` views.
  The partition's other modes are timed at the top only by the flat timing
  script.
- The whole partition and the whole top were not proved equivalent to
  release 1.5 or an earlier release; the module proofs of release 1.4 were
  not run again.
- Every bank gate holds its registers' reset in its enable, so the
  equivalence checks run with their control rule off and judge no glitch on
  a gated clock.
- The kit's extra DRC rules ran on release 1.6's top only on four cores
  with enough memory free (28 min, run 044). A run beside the clean
  sign-off lost its largest piece to the memory limit, and on two cores the
  deck runs as one piece, which on release 1.5's top had not ended after
  3 h 51 min (run 042).
- The density and stricter antenna decks were not run, and `make
  correlation` was not run on release 1.6's layouts.
- The flow fixes a cell that a repair puts between a port and its buffer
  where the repair put it; only the port buffer report bounds it.

## Release 1.5

Release 1.5 is commit b4493cb, signed off by run 042. It mended five faults
that release 1.4.1 showed at its ports and laid out both levels again.

### What changed in release 1.5, and why

Reading release 1.4.1 at its ports found five faults against the interface
specification (design review, rows L22 to L26). Each is mended at its cause,
and a test fails on the 1.4.1 RTL and passes on 1.5's:

- Stale ILAS after a restart (L22). A converter that had begun an ILAS
  before a restart still sends it, and a lane that regained code-group sync
  just before its /R/ took it as the start of ILAS while `sync_n` was low.
  Four multiframes later it wrote K28.5 and the real ILAS as user data, so
  the emulator received 0xBCBF and ILAS octets as samples. A lane now takes
  the K28.0 that opens ILAS only while its link's `sync_n` is 1, which the
  top passes to each partition on a new input, `link_sync_n`. The pin
  follows the last west pin at the same pitch, so every frozen pin keeps
  its place, and the partition's frozen check excepts it alone. Test:
  `stale_ilas`, 38 restarts that meet a converter's ILAS (12 of 18 register
  writes and 5 of 20 losses failed on 1.4.1).
- A SYSREF edge one cycle after a copy that changes K (L23). The limited
  values took the copy one cycle after it, so an edge acting in that cycle
  loaded the old K/2 - 1 and put `sync_n` and every sample 3 cycles off the
  phase. The copy now applies the limits on the way in, so every copied
  value changes at the copy's own edge, and the partitions' `restart` pin
  rises at that edge too. Test: `sysref_copy`, 22 trials from r - 2 to
  r + 8.
- FILL_SPAN over the resets (L24). Each reset cleared one side of a toggle
  handshake, so the value after a reset depended on the number of releases.
  A two-bit Gray-coded state now crosses with the span. Test: `fill_span`,
  both resets after 1 to 4 releases.
- SYSREF high at the end of `link_rst_n` (L25) counted as an edge. Both
  samples now reset high. Test: `sysref_reset`, eight phases.
- The crossing-buffer reader's reset (L26). The pointer reset cleared the
  reader at any moment of `emu_clk` while it fed the staging register and
  the emulator clock gate, which only `emu_rst_n` clears, so a clear in the
  setup window of a loading edge could give a partly cleared or repeated
  set. The writer fed OVERFLOW and MARK_ERROR in the same way when
  `emu_rst_n` fell. Both are now cleared in step with their own clocks
  through a second synchronizer, and only the reader's read pointer and
  alive flag, which leave the reader, take the pointer reset at once. A set
  that the reader has read before its clear may still follow, whole, so the
  testbench's model allows one more set after a flush or link reset. The new
  project check `reset_domains` fails any register that a reset can clear
  at a moment of its clock while a register it feeds on that clock stays
  uncleared: 10,797 paths on release 1.4.1's synthesized top, none on
  1.5's.

The four faults that the testbench sees are also planted again by
sign-off's `faults` check, each from a patch in tests/faults, and each
fails its own bench run.

Figures that moved against release 1.4.1, with their reasons:

- Setup at the top fell from +0.259 to +0.228 ns, and flat `mbist` rose
  from +0.402 to +0.227 ns, the same endpoint as `func` now. Both levels
  were laid out again from the changed RTL; the worst paths were not traced
  against 1.4.1's.
- Hold cells ahead of the crossing SRAMs rose from 363 to 393, and
  `ring_clk` at the top spreads over 0.040 ns against 0.016 ns, within the
  plan's 0.25 ns.
- The top's global route leaves 7 gcell edges one track over their adjusted
  capacity, all with free tracks, against 1 in release 1.4.1. Detailed
  routing and sign-off's routing check are clean.
- The partition's `restart` pin is high for 9 cycles, from the copy's own
  edge, against 8.
- The top's static IR drop rose from 1.01% (VDD) and 1.00% (VSS) to 1.13%
  and 1.09%, within the 1.3% limit. Its cause was not traced.

### Testbench additions of release 1.5

Each test below joins an existing run, since sign-off takes at most twelve
runs, so each level still runs the same twelve runs and the
`+test=workload` stimulus is unchanged. Each failed on release 1.4.1's RTL,
and sign-off's `faults` check plants each fault again from tests/faults and
needs its run to fail (4 of 4, run 042).

| run | what it checks | message on release 1.4.1 |
|---|---|---|
| `+test=relink+sync_lost+stale_ilas` | 18 LINK_ENABLE writes that drop `sync_n` 1 to 6 cycles before the converters' first /R/ of an ILAS begun before the restart, and 20 losses of code-group sync 1 to 20 cycles before it; the first sets after the next release and STATUS | `model: unexpected set 42 of segment 3 ... c5 bcbf/b680`, and STATUS with ALIGN_ERROR; 12 of 18 writes and 5 of 20 losses failed |
| `+test=startup+sysref_copy` | one SYSREF pulse from edge r - 2 to r + 8 of a copy that grows K from 24 to 30, one-shot and continuous; the phase of `sync_n`'s rise and STATUS | `one-shot, SYSREF edge at r + 2: sync_n rose at 36756, 52 cycles after the SYSREF edge at 36704, off the LMFC phase it sets`, and STATUS 38 in continuous mode |
| `+test=align+fill_span` | FILL_SPAN after `link_rst_n` with the links disabled and enabled, and after `ring_rst_n`, each after 1 to 4 releases | `ring_rst_n at release count 2: FILL_SPAN 00, expected 01`, 6 failures, every one at an even count |
| `+test=resets+sysref_reset +seed=3` | SYSREF high through the end of `link_rst_n` at eight phases of the periodic SYSREF, then STATUS | `STATUS 30, expected 10`, 7 of 8 phases |

The flush and reset runs now let one more set follow a flush or link reset,
whole, the set that the reader had read before its clear (interface
specification, Clocks, resets and modes). The stale ILAS test predicts the
cycle of each ring write; its window is checked at the pins.

### How release 1.5 was built

As release 1.4, below: `make signoff` builds both levels from rtl/ and runs
both sign-off configurations and every project script, now with the reset
domain check (build/signoff_scripts/reset_domains.rpt), and
`make check-handoff` checks the views. Release 1.4.1 is commit 43c1f25,
built by that commit's own `make`.

## Release 1.4.1

Release 1.4.1 is commit 43c1f25, signed off by run 040. It kept release
1.4's RTL and laid out the top again so that its hand-off views hold.

### What changed in release 1.4.1, and why

`make check-handoff` failed 12 of 92 rows on release 1.4: the top's clock
tree stage had legalized its balancing buffers and gathered synchronizer
stages around the port buffers and carried them away, the `sg13g2_buf_1`
of `sync_n[3]` 270 um from its pin, so its Liberty arcs at 0.3 pF missed the
routed top by up to 139 ps. These changes followed (runs 038 to 040):

- Port buffers. The plan, section Port buffers, gives every signal port its
  own buffer within 16 um of its pin. The top's flow fixes each port buffer
  once detailed placement has put it there, and every later stage leaves it
  in place. The sign-off scripts' port buffer report fails a buffer beyond
  16 um and a port without one, and failed on release 1.4's top (13 ports,
  the farthest 380.16 um). Release 1.4.1: top 12.90 um, partition 15.24 um.
- Crossing SRAM clock lead. Each feed ends in two trim buffers. Once the
  leaves are balanced, the tree stage and the routed repair pick the masters
  of the trim buffers and the feed's buffer for the lead, which moves no net
  of the trees: 0.483 to 0.519 ns at every port and mode, against 0.44 to
  0.98 ns. The price is 363 hold cells ahead of the SRAM inputs, against 199
  (plan, section Hold cells at the crossing SRAMs).
- Clock leaves. An early leaf's own buffer is slowed first, each new buffer
  is sized for its leaf, and the routed repair chains its buffers ahead of
  the leaf's own buffer, where the timer reads their delay: 522 balancing
  cells (212 of them `sg13g2_buf_2`), against 712 `sg13g2_buf_4`, and 408
  leaf buffers resized. The clock group's power fell from 28.42 to
  27.65 mW, and `link_clk` spreads over 0.149 ns, against 0.159 ns.
- Routed repair. It works 0.05 ns beyond its 0.2 ns aim, which legalizing
  and routing its changes had taken: it ended at +0.219 ns on its own
  extraction, against +0.131 ns, and sign-off reads +0.259 ns.
- Static test nets. Sign-off judged an inverter of the setup repair on the
  clock gates' test enables at 2.64 ns of slew against 2.51 ns, on a net
  that the flow's timer, which holds the test inputs constant in every
  mode, gave no slew. The routed repair now repairs slews and loads once
  more with those constants lifted (run 039).
- The integration guide states what times the partition's `mbist`, `shift`
  and `capture` arcs at the top: the partition's own sign-off in every mode,
  and the flat timing of both final netlists with each level's sign-off
  parasitics in every mode at the slow and fast corners. The top's sign-off
  takes the partition's `func` views alone.

Figures that moved against release 1.4, with their reasons:

- Setup at the top rose from +0.195 to +0.259 ns. Flat `mbist` fell from
  +0.572 to +0.402 ns on a lane crossbar path, not an SRAM path; its cause
  was not traced. The worst SRAM read in `mbist` is +0.603 ns, with port B's
  lead down from up to 0.98 ns to 0.5 ns.
- Idle standard-cell power rose from 5.63 to 6.48 mW (3.8% to 4.4% of full
  load). The `link_clk` tree cells that run while every link is off take
  3.12 mW of it; release 1.4's split was not kept, so the cause was not
  traced.
- Hold cells ahead of the crossing SRAMs rose from 199 to 363, the price of
  the smaller lead.

### How release 1.4.1 is built

As release 1.4, below, with `make release-1.4`, which takes commit 4e33fec
out of the history into build/release-1.4/tree, runs that commit's
`route-link route-top` and stops unless both final DEF files match release
1.4's by sha1 (partition 31857779, top 3addd7d4). `make signoff` now also
runs the port buffer report (build/signoff_scripts/port_buffers.rpt).

## Release 1.4

Release 1.4 is commit 4e33fec, signed off by run 037 and released by run
036. `make release-1.4` rebuilds its layouts from that commit. Its open items
that still apply are in release 1.4.1's list above.

### What changed in release 1.4, and why

Release 1.3's power had never been worked on. Run 031 split its full-load
power by unit, clock branch and register bank on its final netlists
(`make power-breakdown`): banks whose value changed on fewer than 1% of the
cycles took 15.60 mW, every gate of release 1.3 was open at full load, and
the aligner searched for commas and checked look-ahead code groups whose
results are not used in sync. The plan, section Power recovery of release
1.4, names each measure and its expected saving, and the RTL change follows
it:

- Bank gates, `jrx_clock_gate` with the earlier gates' test
  enable, each beside its bank and open while the bank loads and while its
  registers' reset is asserted: the BIST controllers, the ILAS fields and
  multiframe tracking, the comma positions and bit offset, the decoded flags,
  the sync counters, the deskew fill and fill at release, the fill span, the
  kept samples and D, the partition's sample output, the top's sample-bus
  data, configuration copy, fill copies and extremes, the sample port's
  staging, output and skid registers and the reader's high octets.
- The aligner's comma search input is held at zero while the lane stays in
  sync, and its three look-ahead code-group checks once ILAS has started.
- The partition's tree is built from `sg13g2_buf_4` and larger, since with
  the gates the tree builder chose leaves of three or four registers.
- The top's tree fixes only the root gates at the pins; bank gates stay
  beside their banks (review row L19).

The design review rows L17 to L20 give the review of the change and what
covers each row. `make equiv-release` proves each changed module against
release 1.3's with the gates read as enables (run 032); the whole partition
and the whole top gave no answer in 15 minutes each.

The top is laid out by the flow again, with its own spare groups (release
1.2's regions), the partitions' diodes placed before the first global route,
the west column's grid stacks clear of the crossbar's densest tracks and no
Metal2 reserve in the global route, so the global route ends without
overflow.

The constraints stop on an exception pattern that matches no pin; they used
`-quiet` for the SYNC_LOST synchronizer's first stage, which release 1.3
named twice.

<img src="runs/jrx_link_route.png" width="420" alt="routed partition of releases 1.4 and 1.4.1">

Full-load power by group, typical corner, zero delay, the same workload run
and power script (`make power-breakdown`, runs 031 and 036):

| group | release 1.3 | release 1.4 | change |
|---|---|---|---|
| sequential | 86.38 mW | 70.40 mW | -18.5% |
| combinational | 53.61 mW | 50.36 mW | -6.1% |
| clock tree and gates | 28.20 mW | 28.42 mW | +0.8% |
| standard cells | 168.19 mW | 149.18 mW | -11.3% |
| SRAMs | 138.18 mW | 138.18 mW | 0 |
| total | 306.37 mW | 287.35 mW | -6.2% |
| total with typical delays | 315.14 mW | 295.74 mW | -6.2% |

### Completing release 1.4

The first candidate, commit 09c6c20, passed sign-off but not the release
bars, and its layouts left points that the plan did not bear out. These
changes followed, with the runs that measured them:

- Tests in the testbench for the mutants that it missed, listed below under
  Testbench additions. The testbench alone now catches the top's one-shot
  SYSREF and BIST_EN faults, and `--release` counts it alone.
- The partition's tree (run 034). A delay stage for the deskew SRAMs' lead
  missed the BIST capture gate and delayed two nets unequally, which spread
  `link_clk` over 0.47 ns and led the SRAMs by 0.87 ns. The SRAM feeds now
  leave from the trunk through trimmed cells: spread 0.164 ns, leads 0.49 to
  0.50 ns (run 036).
- The top's tree (run 036). The tree builder left the gated trees, the trunk
  and the partition pins up to 0.4 ns apart, and the writer's sample
  registers came out earliest, which cost 367 hold cells ahead of the
  crossing SRAMs. The flow now balances the clock leaves and partition pins
  after the tree and again on the extracted wires: spread 0.159 ns, 199 hold
  cells.
- Synchronizer stages placed together at both levels: 18.96 um and 9.54 um
  at most, against 575.0 um and 460.9 um (run 036).
- The flow's vias take the kit's resistance, a tenth of which the platform
  gave them. The flow then read the top's worst endpoints within -17 to
  +15 ps of sign-off on run 033's layout, against 13 to 260 ps kinder, and
  within -63 to +53 ps on run 036's; the routed repair aims at 0.2 ns
  (`make correlation`, run 036).
- A `capture` mode at both levels, one budget for the scan ports, and the
  hand-off constraints and timing views of every mode at every corner, each
  corner in a session of its own (run 035). `make check-handoff` compares
  every mode and corner with sign-off.
- The project's physical check fails a clock spread over its budget, the
  synchronizer distance report fails above 20 um, and the flat timing times
  `capture` and leaves out the gating checks of clock gates that a mode
  holds open.

Figures that moved against the first candidate (run 033), with their
reasons:

- Standard-cell power at full load rose from 143.42 to 149.18 mW: the top's
  balancing buffers (712 `sg13g2_buf_4`: 387 at the clock tree, 325 on the extracted wires) and the partition's hold
  cells ahead of the deskew SRAMs, whose lead fell from 0.87 to 0.5 ns.
- Setup at the top rose from +0.157 to +0.195 ns, and the partition's fell
  from +1.713 to +1.605 ns, the SRAM read with the smaller lead.
- Hold at the top is +0.121 ns, at the partition +0.150 ns.

### How release 1.4 was built

`make signoff` builds everything from rtl/ and runs both sign-off
configurations and every project script.

- `make gds-link gds-top` run the flow on rtl/ to both GDS files, each level
  with its spare groups created after scan stitching.
- `make release-1.3` takes commit d03bfa2 out of the repository history into
  build/release-1.3/tree and runs that commit's make, which builds releases
  1.0 and 1.2 from the same history in turn. It stops unless the final DEF
  files match run 030's (partition f69d40ad, top 14405c43). The frozen checks
  of both levels compare against those files. A clone needs the full
  history.
- `make handoff` builds the views of both levels and `make check-handoff`
  checks them.
- `make power-breakdown` splits the full-load power by unit, clock branch
  and register bank, and `make report-layout` counts the hold cells at the
  SRAM inputs and fails a synchronizer whose stages lie over 20 um apart.
- `make correlation` tables the flow's setup slack against sign-off's on
  each level's 20 worst endpoints, from the last sign-off run's extraction.
- `make equiv-release` runs the module proofs against release 1.3.
- signoff/jrx_link.toml and signoff/jrx_top.toml sign off release 1.4, each
  with a `[frozen]` table whose start is release 1.3's DEF; the top's has an
  extra bench of the SYSREF modes. signoff/extra/jrx_top.toml runs the kit's
  extra DRC rules on the top.

| view | `jrx_link` | `jrx_top` |
|---|---|---|
| GDS | build/jrx_link/final.gds | build/jrx_top/final.gds |
| LEF | build/release/views/jrx_link.lef | build/release/views/jrx_top.lef |
| Liberty of `func`, slow, typ and fast | build/release/views/jrx_link_{slow,typ,fast}.lib | build/release/views/jrx_top_{slow,typ,fast}.lib |
| Liberty of `mbist`, `shift` and `capture`, a file a mode and corner | build/release/views/jrx_link_{mbist,shift,capture}_{slow,typ,fast}.lib | build/release/views/jrx_top_{mbist,shift,capture}_{slow,typ,fast}.lib |
| final netlist | build/release/views/jrx_link.v | build/release/views/jrx_top.v |
| SPEF, one an extraction corner | build/release/views/jrx_link_{slow,typ,fast}.spef | build/release/views/jrx_top_{slow,typ,fast}.spef |
| SDC, one a mode and corner | build/release/views/jrx_link_{func,mbist,shift,capture}_{slow,typ,fast}.sdc | build/release/views/jrx_top_{func,mbist,shift,capture}_{slow,typ,fast}.sdc |

### Testbench additions

The testbench gained the checks below after run 033, folded into its
existing runs, so each level still runs the same twelve runs and the
`+test=workload` stimulus is unchanged. Each check was seen to fail on the
fault in the last column, applied by hand to a copy of the RTL. The bench
passes on release 1.4's RTL and on release 1.3's (commit d03bfa2). The
twelve runs took 26.5 s at the top and 24.1 s at the partition in a run of
`signoff run ... --only design,bench,coverage` beside the work, within the
bench's 40 s, and the testbench reaches 99.85% of the top's lines and
99.35% of its branches, 100% and 99.74% of the partition's (run 036). With the testbench alone, `signoff run --release`
caught the release draw's mutants 27 of 30 and 19 of 20 at the top, and 29
of 30 and 19 of 20 at the partition (run 036). The design review, rows L10
to L13 and L21, gives the survivors.

| run | what it checks | fault it failed on, and the message |
|---|---|---|
| `+test=collide+ring+ring_start` | one-shot SYSREF: a SYSREF phase step after the first edge leaves SYSREF_PHASE_ERROR clear and the link running | `sysref_mode[0]` stuck at 0 (mutant 24): `one-shot SYSREF phase error after a phase step: STATUS 38, expected bit mask 20 to be 0` |
| every run, in the SRAM model | the rule of the datasheet of RM_IHPSG13_2P_256x32_c2_bm_bist, section Operation Tables: no read or write, with MEN and BIST_MEN at 0, in the cycle before and after a BIST_EN change | `state == ENTER` stuck at 0 in BIST_EN (mutant 31): `port A BIST_EN changed from 0 to 1 with MEN and BIST_MEN 00 at the edge before and 01 at the edge after` |
| `+test=relink+sync_lost` | a loss of code-group sync on link 0 from 8 link cycles before to 8 after the LINK_ENABLE rise of link 3, each trial placed by its sync_n fall; SYNC_LOST reads 0 after every trial | the loss given priority over the rise: `STATUS 58 after a loss 0 link cycles in the cycle of a LINK_ENABLE rise, expected SYNC_LOST 0` |
| `+test=relink+sync_lost` | a loss of code-group sync on link 0 from 1 link cycle after to 20 before the `ring_clk` edge at which a STATUS read takes its data, each trial placed by its `sync_n` fall and its read by the packet's return cycle; SYNC_LOST reads 0 at the first and second ring edge after it sets and 1 from the fourth (interface specification, Top registers) | the SYNC_LOST synchronizer with one stage: `sync_lost: STATUS 58 read at the ring_clk edge 41.9 ns after SYNC_LOST set (edge 2 after it), expected SYNC_LOST 0`, 6 errors. With four stages: `STATUS 10 read at the ring_clk edge 120.8 ns after SYNC_LOST set (edge 4 after it), expected SYNC_LOST 1`, 5 errors. The synchronizer without reset passes, and so does one with three stages, which the specification allows |
| `+test=collide+ring+ring_start` | DECIM_LOW written at 23 points, one link cycle apart, from after the rise of `link_rst_n` to 20 link cycles before it: taken by the copy at the end of the reset when written before the rise, left for the next copy from the third ring edge after it, and, when written in the two barred ring cycles, taken once a LINK_ENABLE bit is cleared and set again | the copy at the end of `link_rst_n` 24 link cycles late: the first write at the third ring edge fails with `model: unexpected set 1 of segment 21 (D = 32, ...)`, while the one-point case passes |

## Release 1.3

Release 1.3 is commit d03bfa2, signed off by run 030. `make release-1.3`
rebuilds its layouts from that commit.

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

### How release 1.3 was built

Release 1.3's make built the partition by the flow from rtl/, took release
1.0 from the history, placed the top's spare cells on release 1.0's routed
top (release 1.2) and made the metal-only change on it with scripted stages
(eco/jrx_top at commit d03bfa2). `make check-masks` compared the top's GDS
with release 1.2's layer by layer. Its open items are carried into release
1.4's list above where they still apply.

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
