026 Release 1.2: partition rebuilt with spare cells, top spares by ECO
======================================================================

Release 1.2 adds spare cell groups to both levels (plan, section Spare cells)
and builds the partition again by the flow from the release 1.1 RTL, under
release 1.0's pins, outline and grid. The top keeps release 1.0's layout and
takes its spare groups by a scripted change of the routed database. All runs
here used 4 threads for the layout stages and the working build folder; the
closing sign-off ran as `make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8
--record"` at commit e0b3811 with the documents of this record uncommitted.

Partition
---------

The floorplan now keeps release 1.0's 177 rows; at the starting utilization
the 1.1 netlist would have taken 182::

  floorplan: 182 rows at the starting utilization, 177 kept
  floorplan: cells 245828 um2, macros 385067 um2, core 1700.16 x 669.06 um (177 rows), utilization 0.5546

A new stage after scan stitching creates the 22 groups, and the detailed
placement legalizes them. `[frozen]` against the release 1.0 DEF passes on
ports, pins, pin order and outline (4 items), and the grid check finds the
Metal5 and TopMetal1 supply wiring of both nets shape for shape as in 1.0
(VDD 2835, VSS 3035 shapes). The sign-off command's equiv and rtl checks
pass with the spare cells in the netlist, and so does the flow's own
equivalence proof of the placed netlist ("Verdict: EQUIVALENT (exit 0)").

Four builds, each judged by a sign-off slack run:

=====================================  ===========  ===============================
build                                  setup, ns    worst path
=====================================  ===========  ===============================
tree builder's roots, repair to 0      +1.107       dropped code group checker
                                       (func        (`bit_offset` to `skip_bad_pos`,
                                       +1.201)      27 levels)
roots `sg13g2_buf_8`, repair to 0      +1.076       the same
roots `sg13g2_buf_8`, repair aimed at  +1.330       lane 0 deskew SRAM read into
1.6 ns (1.5 ns on extracted wires)                  `u_mbist.b_capture`
and the SRAM feed's tap driver         +1.559       the same, all four SRAMs now
made `sg13g2_buf_16` (kept)                         within 16 ps of it
release 1.0 (run 022)                  +1.689
=====================================  ===========  ===============================

The first build's clock roots were `sg13g2_inv_16` and `sg13g2_inv_8`, which
raised the clock pins' capacitance from 13.7 and 12.0 fF in 1.0 to 46.7 and
22.1 fF, and its `ring_clk` insertion came 0.10 to 0.13 ns early. Both roots
are now `sg13g2_buf_8`, as in release 1.0 (10.1 and 8.7 fF). With the repair
aimed at release 1.0's slack the checker paths of release 1.1 left the five
worst, at 1.8% more cell area. The last 0.23 ns came from lane 0's SRAM feed,
which hung on a tap net that the tree builder drove with `sg13g2_buf_2`
through 457 um of wire: that SRAM led its registers by 0.48 ns against 0.69
to 0.71 ns for the others once the driver is strong. The remaining 0.13 ns
to release 1.0 lies in the SRAM read into the BIST capture registers, whose
gated tree arrives earlier than the mean; release 1.0's SRAMs led by 0.76 ns.

Clock insertion against release 1.0, both views made from the routed
layouts the same way as the hand-off views (`make check-link-clock`,
tolerance 0.12 ns from the plan, section Clocks and modes)::

  corner pin       path                 edge  released ns   new ns  diff ns  largest
  slow   link_clk  max_clock_tree_path  rise        1.475    1.554   +0.079    0.081
  slow   link_clk  min_clock_tree_path  fall        0.669    0.774   +0.105    0.106
  slow   ring_clk  max_clock_tree_path  rise        0.606    0.589   -0.017    0.018
  fast   link_clk  max_clock_tree_path  rise        0.636    0.677   +0.040    0.041
  fast   ring_clk  max_clock_tree_path  rise        0.310    0.287   -0.023    0.024
  clock_views: PASS

Against release 1.0's hand-off views of run 022, which rest on the router's
extraction, the same layout reads 0.05 ns later by the method alone, so the
check compares like with like. The first build failed the check at its
tolerance on `ring_clk` (0.127 ns on `max_clock_tree_path` rise), and the
final views fail it at 0.05 ns (exit 1, 12 rows over).

The top's paths across the partition pins (`make boundary-slack`, the top's
extracted layout with each release's views) hardly moved: the least margin,
hold into the partitions at the fast corner, is 0.251 ns with the 1.0 views
and 0.252 ns with 1.2's, and setup out of the partitions went from 1.653 to
1.513 ns at the slow corner.

Top
---

The top's change places the groups into the fill's free sites with every
released cell locked, routes the tie nets incrementally and fills again::

  eco: 648 cells added, 0 removed, 0 resized, 0 moved, 144 nets routed again
  [INFO DRT-0199]   Number of violations = 0.

A first draw of 34 groups left the sample bus registers in the channel below
the north SRAM row and the east edge's port buffers out of reach, and the
spare cell check failed on it::

  miss: jrx_top: _31332_ is 496.8 um from the nearest spare flop, beyond 400 um
  spares: FAIL

The final draw adds a channel row and runs the east column to the north edge
(36 groups). The top's `[frozen]` table keeps ports, pins, pin order, outline,
clock tree and placement against the release 1.0 DEF with `spare_*` excepted,
and passes ("clock_tree: frozen.except allows 72 changes", the spare
flip-flops' tied clock pins).

Spare cell check
----------------

=========  ======  ===========  ==========  ===========  ============
level      groups  spare cells  tie cells   logic cells  worst reach
=========  ======  ===========  ==========  ===========  ============
jrx_link   22      308          88          21,508       225 um (bound 250)
jrx_top    36      504          144         30,488       345 um (bound 400)
=========  ======  ===========  ==========  ===========  ============

It failed on each bad input made from the partition's final files (copies
outside the repository): a DEF without group 07 ("group spare_07 is
missing", 26 misses), a netlist with a spare input left open ("input
spare_05_nand2_0/A is unconnected"), and a netlist where a spare output
drives a cell ("output spare_05_nand2_0/Y is on spare_demo_y with
_14577_/A"). The grid check failed on a copy of the DEF with one Metal5 strap
moved ("VDD: ... 1 missing, 1 added", exit 1).

Release 1.1
-----------

`make release-1.1` took commit c507eb1 out of the history, whose own make
built release 1.0 from the history in turn through `GIT_DIR`, in 8 min 26 s::

  release 1.1: build/release-1.1/tree/build/eco/jrx_link/final.def sha1 9dcfdfc35d7fa7602884dfcd20ff861c73b237e9 as released
  release 1.1: build/release-1.1/tree/build/eco/jrx_top/final.def sha1 1cfe7c6a7a40d24785bb0121d43fc6ae1d4bb743 as released

Sign-off
--------

The whole run took 41 min 6 s and recorded both levels' figures in
runs/signoff.csv::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS jrx_top: 31 passed; not applicable: rebuilt, faults, record
  summary: 11 passed, 2 failed, 1 with no limit to check

The two failures were the flat timing and the delayed full-load run, whose
checks counted the spare cells' unconnected outputs as drivers without
parasitics (1736 in the flat design). Those checks now count only drivers on
a net, and both passed when run again on the same build; the hand-off check
had failed every slack row the same way and then passed all 50 rows. On a
partition SPEF with one loaded net taken out the shared count gives "1 driver
on a net, 308 unconnected outputs", so a real miss still fails.

==================================  ==================  ==================
figure                              release 1.1         release 1.2
                                    (run 025)           (this run)
==================================  ==================  ==================
setup, partition / top / flat       +0.200 / +0.349 /   +1.559 / +0.349 /
                                    +0.199 ns           +0.350 ns
hold, partition / top / flat        +0.124 / +0.131 /   +0.116 / +0.131 /
                                    +0.124 ns           +0.119 ns
latency, pin / release              8 / 9, all lanes    8 / 9, all lanes
BIST, 20 macros                     67,597 cycles       67,597 cycles
scan                                2208 a partition,   2208 a partition,
                                    0 flops off chains  248 spare flops off
                                                        chains, all listed
full load, zero delay / delays      305.09 / 314.10 mW  306.39 / 315.13 mW
idle standard-cell share            4.9%                4.8%
one-link share                      27.8%               27.8%
IR, partition / top VDD / top VSS   0.078 / 1.055 /     0.092 / 1.060 /
                                    1.188%              1.191%
utilization, partition / top        61.4% / 66.0%       63.0% / 66.1%
cell area, partition / top          312,926 /           331,035 /
                                    488,026 um2         497,694 um2
power, partition / top (sign-off)   48.72 / 252.74 mW   49.12 / 254.34 mW
==================================  ==================  ==================

The partition's area and power rose with the repair toward 1.0's slack and
the spare cells (5,908 um2 with ties), and the top's by the four partitions
and its own spares (9,667 um2 with ties). The partition's drop rose with its
denser placement. The top's setup and hold paths lie inside the top and did
not move.

Pictures: runs/jrx_link_spares.png and runs/jrx_top_spares.png show the
groups highlighted.
