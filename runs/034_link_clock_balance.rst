034 Partition clock tree balanced, SRAM lead trimmed, synchronizers gathered
============================================================================

The partition was laid out again by `make route-link THREADS=4` at commit
ef01b29, in the working build of the branch, and timed by
`make signoff-link-timing THREADS=4` (slack, electrical and clocks). The top
was not laid out again. Its figures below are run 033's.

Cause
-----

The tree builder balanced the partition's `link_clk` tree within 0.077 ns,
gated branches and free ones alike. The spread came afterwards, from the
delay stage that the clock tree stage added for the SRAM lead. It put one
`sg13g2_buf_4` in front of the loads of each of the two nets where the
SRAMs were tapped. The BIST capture gate (256 registers) hangs on the net
above them and got no delay, so its registers stayed about 0.4 ns early
(1.70 ns against 2.15 ns at the slow corner). The two buffers drove five
and two loads, so the lanes behind them were delayed by 0.42 and about
0.2 ns. The same stage pushed the SRAM lead from 0.44 to 0.87 ns.

Fix
---

The SRAM feeds now leave from the trunk, the net where the tree first
branches, each through a trim cell and a buffer beside the SRAM. A delay
stage for the registers, when one is needed, drives all of the trunk's other
loads. In this run none was needed, since the trunk gave a lead of 0.527 ns
with the fastest feeds. The masters of each feed's two cells are chosen for a
lead of 0.5 ns at the clock tree, again after the repairs of the clock tree
and global route stages and on the extracted wires of the routed repair.
The stages of each synchronizer are moved together after global placement
and before each legalization (`flow/common/sync_cluster.tcl`).

A first layout with the routed repair's hold margin at 0.08 ns read
0.086 ns of hold at sign-off on a scan path
(`u_mbist.b_capture[24]` to `g_lane[0].u_deskew.read_data[24]`), where the
flow read 0.128 ns, because sign-off's clock arrivals at the fast corner lie
0.03 to 0.07 ns later and unevenly. A margin of 0.14 ns gave 0.138 ns with
731 hold buffers, and 0.12 ns gave 0.119 ns with 445, which the flow keeps.

Results
-------

Spreads and leads are late arrivals on the sign-off parasitics (the
physical check's figures), and the lead is over the mean late arrival of the
`link_clk` registers.

====================================  ==================  ==================
figure                                run 033             this run
====================================  ==================  ==================
`link_clk` spread, slow               0.470 ns            0.116 ns
`link_clk` spread, fast               0.191 ns            0.061 ns
`ring_clk` spread, slow / fast        0.033 / 0.013 ns    0.042 / 0.019 ns
`link_clk` mean arrival, slow         1.950 ns            1.499 ns
SRAM lead, slow                       0.862 to 0.876 ns   0.508 to 0.525 ns
SRAM lead, fast                       0.351 to 0.359 ns   0.222 to 0.238 ns
deskew read slack, slow               1.98 ns             1.68 ns
largest synchronizer stage distance   575.04 um           9.96 um
hold cells ahead of SRAM inputs       191 (1475 um2)      351 (4077 um2)
setup, worst mode and corner          +1.713 ns           +1.661 ns
hold, worst mode and corner           +0.116 ns           +0.119 ns
cells without fill, area              21,699, 336,408     22,680, 341,178
                                      um2                 um2
====================================  ==================  ==================

Sign-off's slack by mode and corner (setup / hold, ns): `func` and `mbist`
slow +1.661 / +0.343, typical +2.983 / +0.229, fast +3.433 / +0.119;
`shift` slow +2.838 / +0.343, typical +4.421 / +0.229, fast +5.313 /
+0.119. The worst setup path is the read of `g_lane[0]`'s SRAM into the BIST
capture register. Clocks: the largest port skew 0.069 ns at the slow corner
(at most 0.5), clock-pin slew 56.9 ps at typical (at most 150). The frozen
check (`--only frozen`) passes on ports, pins, pin order and outline, and the
spare cell check finds the 22 groups with all 308 spares free.

The physical check with its new budgets fails on run 033's layouts, on the
partition's `link_clk` (0.470 ns) and the top's (0.299 ns). On this run's
partition it passes, and it still fails on the top's `link_clk`, which was
not laid out again. The synchronizer report fails on run 033's partition
(26 bits over 20 um, `u_link_reset` at 575.04 um) and passes on this run's.

Failed or unchecked
-------------------

- The top was not laid out again. Its `link_clk` spread (0.299 ns) is over
  the budget and its synchronizers are up to 460.86 um apart (run 033), so
  `make signoff` fails on the physical check and `make report-layout` fails
  on the top until the top's flow gathers its synchronizers and balances its
  tree.
- The partition's insertion delay fell by about 0.45 ns at the slow corner,
  so its timing views change and the top's tree must be balanced again
  against them. The views were not written again in this run.
- Standard-cell power was not measured by the power script, which needs both
  levels. A vectorless estimate at the typical corner (input activity 0.2,
  sign-off parasitics) gives 50.7 mW of standard cells in the partition
  against 51.8 mW for run 033, clock 5.71 mW against 5.60 mW. It only hints
  at the change.
- The hold padding ahead of the SRAM inputs grew from 191 to 351 cells, and
  cell area by 1.4%, mostly hold buffers.
- Only slack, electrical, clocks and frozen ran at sign-off. The whole
  sign-off, the equivalence of the placed netlist and the crossing check
  were not run.
