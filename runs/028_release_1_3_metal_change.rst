028 Release 1.3: metal-only change of the top on its spare cells
=================================================================

Release 1.3 answers findings L14 to L16 of the design review. L14 and L15
need logic in the top, which release 1.2's spare cells provide; L16 is a
rule for software in the interface specification. The change runs as three
scripted stages (eco/jrx_top) on release 1.2's routed top, which make first
rebuilds and holds to its released sha1 (369c9480), with the partition that
the flow rebuilds from the 1.3 RTL (f69d40ad, the same DEF as release 1.2).
All layout stages used 4 threads in the working build folder. A first
`make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` at commit 291a27e
found the faults described below; the final patch was then signed off at the
top with `signoff run -j 8 --record` (15 min 14 s) and the project scripts,
at commit dde144c. Run 029, a first clean run of that commit, failed for want of the
top's 1.3 synthesis (run 030 gives the fix), and run 030 repeated everything from a
clean checkout of d03bfa2.

Tests first
-----------

The bench gained three cases (design review, rows L14 to L16), run by the
sign-off command in Verilator on release 1.2's RTL and on 1.3's:

=====================================  ==================  =======
run                                    release 1.2         1.3
=====================================  ==================  =======
`+test=collide+ring+ring_start`        FAIL, 67 errors     pass
`+test=relink+sync_lost`               FAIL, 7 errors      pass
`+test=resets +seed=3 ...`             FAIL, 88 errors     pass
`+test=resets +seed=5 ...`             FAIL, 88 errors     pass
the other 8 runs                       pass                pass
=====================================  ==================  =======

First errors on 1.2::

  ring_start: ring_dout_valid was 1 for 42 cycles after a burst from the first edge, expected 0
  SYNC_LOST after a loss of code-group sync: STATUS 18, expected bit mask 40 to be 1
  a burst from the first edge after ring_rst_n rose left with ring_dout_valid at 1 for 6 cycles, expected 0

The configuration case (L16) passes on both, since its fix is the rule.
Without the LINK_ENABLE toggle that the rule asks for, it failed once::

  BENCH FAIL at 80366.730 ns: collide: the links run at D = 32 while DECIM_LOW reads 30 (D = 48)

The bench keeps 12 runs, 13.0 s of its 40 s. Coverage is 99.84% of lines
and 99.65% of branches, and the mutants 27 of 30 and 19 of 20, with the
same four survivors as release 1.2 (rows L10 to L13). The draw put no mutant
into the new logic, so 14 were written into it by hand and run with the
simulator: 11 fail the bench, and 3 pass it, which are listed under Open.

Logic
-----

The 1.3 RTL, synthesized, is the reference for the equivalence check. The
patch builds the same function from spare cells on nets of the released
netlist, found by tracing the cones of the registers they feed:

- `net16705`, ring_din_valid after its input buffer and two hold buffers,
  which feeds ring_in_valid's D pin.
- `_12619_`, NOT restart_start (the a21oi that ORs config_load and
  cgs_lost), and `net8284`, NOT config_load from the buffer tree that the
  configuration copy reads.
- `net7541`, the decode of address 0x20, and `_01452_`, NOT read data bit 6
  into the ring node's dout[6].

A first patch took one group for each of three blocks and used AND2, OR2 and
NOR2 cells. It routed, but the spare cell check then measured the free
spares' reach at up to 864 um (AND2), beyond the 400 um bound, since each
group has one cell of those kinds. The kept patch uses NAND2 and inverters
alone, and at most one flip-flop, one NAND2 and one inverter of a group,
so every group keeps a free spare of each kind (the stage stops otherwise).
It also took the first patch's long wire from the SYNC_LOST register to a
synchronizer beside the ring logic, which the sign-off command had failed at
351.7 fF on that flip-flop's output (limit 300 fF); the first stage now
stands between the two.

=====================  =====  ==========================================  ===============
part                   group  cells used                                  from its anchors
=====================  =====  ==========================================  ===============
ring_gap               34     flop_0 (gap register), nand2_0, inv_0       68.3 um
status_read            33     nand2_0, inv_0                              215.2 um
status_sync            32     flop_0 (second stage), nand2_0              479.2 um
ring_gap_next          35     inv_0, nand2_0                              548.3 um
sync_lost              02     flop_1 (SYNC_LOST), inv_0, nand2_0          174.9 um
sync_lost_next         03     nand2_0, inv_1                              274.2 um
sync_stage1            00     flop_1 (first stage)                        297.3 um
=====================  =====  ==========================================  ===============

In groups 02 and 01 the first flip-flop's D and Q pins, and in group 03 the
first inverter's output, were hemmed in by the released wires, and the
router left violations there; the second of each routed clean. The first
synchronizer stage stood first in group 01, between the register and the
second stage, on the chain ahead of the nearest ring chain flop 455 um away.
The first sign-off found that scan path the level's worst hold, +0.066 ns at
the fast corner, with the stage's clock leaf in the west column; ahead of the
second stage from there it held +0.079 ns. From group 00, beside the second
stage and ahead of it on the chain, the level's worst hold is release 1.2's
again (+0.131 ns), and the crossing's wire from the register is 622 um, whose
load the electrical check passes. The new flip-flops' clock, reset and scan
connections, from the stage's report::

  clock spare_34_flop_0 clknet_leaf_42_ring_clk 57.1 um
  reset spare_34_flop_0 net3893 (tree _01295_) 64.3 um
  scan spare_34_flop_0 ahead of u_ring_node.dout_valid$_DFF_PP0_ on scan_in[2], 64.3 um, chain of 192 flops, enable net14450
  clock spare_32_flop_0 clknet_leaf_9_ring_clk 13.4 um
  reset spare_32_flop_0 net12017 (tree _01295_) 10.9 um
  scan spare_32_flop_0 ahead of u_regs.lane_select\[56\]$_DFFE_PP0P_ on scan_in[2], 10.9 um, chain of 193 flops, enable net14431
  clock spare_02_flop_1 clknet_leaf_37_link_clk 46.6 um
  reset spare_02_flop_1 net12138 (tree _01177_) 25.9 um
  scan spare_02_flop_1 ahead of u_regs.lane_index\[13\]$_DFF_PP1_ on scan_in[0], 16.6 um, chain of 2371 flops, enable net9813
  clock spare_00_flop_1 clknet_leaf_6_ring_clk 171.7 um
  reset spare_00_flop_1 net12018 (tree _01295_) 152.7 um
  scan spare_00_flop_1 ahead of spare_32_flop_0 on scan_in[2], 283.4 um, chain of 194 flops, enable net14044

The first sign-off's scan check also failed, correctly, on the free
flip-flops of group 33, which its list of off-chain flops had taken for used
from the first patch::

  miss: flop spare_33_flop_0 is on no chain
  miss: flop spare_33_flop_1 is on no chain

Nets and routing
----------------

51 nets changed pins: 15 new `eco_*` nets; 15 nets of the layout that only
gained a pin (four clock leaves, four resets, four scan enables, `_12619_`,
`net7541` and `net8284`), which keep their wires and gain a branch; and 21
that lost one (16 tie nets of the groups, `net16705`, `_01452_` and the
three scan nets that now reach a new flip-flop first), which are routed again
whole. The scratch session held every other net but the clock tree's as
fixed special shapes, and kept the clock nets with their non-default rule;
the router ended with no violation, and left every held net and every clock
net as released. The splice found every other net exactly as in release 1.2,
and the router's checker found no violation and no antenna fault on the
spliced layout.

A first routing that held the clock nets as special wiring too lost their
non-default rule, and its new wires lay inside that rule's spacing at 51
places. Widening the clock shapes by the rule's extra spacing instead
overlapped pins and rails, about 1,500 false violations that stopped the
router after two rounds. Keeping those nets regular solved both.

Wire length of each routed net (make's `final_wires.rpt`), in um::

  eco_ring_gap_seen 612.2      eco_ring_gap_next 540.3      eco_ring_gap_seen_n 12.1
  eco_ring_in_valid_n 6.3      eco_ring_in_valid_next 71.2  net16705 618.4
  eco_read_bit6 15.6           eco_read_bit6_n 246.5        eco_status_sync_lost_n 582.4
  eco_sync_lost_sync 39.3      eco_sync_lost_stage1 269.6   eco_sync_lost 621.6
  eco_sync_lost_n 7.3          eco_sync_lost_kept 320.0     eco_sync_lost_next_n 19.9
  eco_sync_lost_next 297.7     _01452_ 199.0                _12619_ 189.3
  net7541 831.9                net8284 256.5                _00030_ 300.5
  u_regs.fill_toggle_seen 78.3 u_regs.lane_index\[5\] 99.6
  clknet_leaf_37_link_clk 103.6  clknet_leaf_42_ring_clk 158.1
  clknet_leaf_6_ring_clk 249.6   clknet_leaf_9_ring_clk 122.0
  net3893 172.1  net12017 126.9  net12018 384.9  net12138 107.9
  net9813 148.7  net14044 291.5  net14431 97.4   net14450 174.2
  tie nets 13.7 to 50.7

Frozen figures of the sign-off command against release 1.2's DEF: ports,
pins, pin order, outline, placement, base layers and clock tree kept
(8 items), `cells_added` 0, `cells_removed` 0, `cells_resized` 0,
`cells_moved` 0, `nets_rerouted` 51.

Mask comparison
---------------

`make check-masks`, release 1.2's top GDS against 1.3's (the project script
of the final patch's scripts run)::

  Layers that differ
  layer                        in          XOR shapes   XOR area um2   labels  verdict
  8/0 Metal1.drawing           both               234        23.5769        0  allowed
  10/0 Metal2.drawing          both              1342       173.6757        0  allowed
  19/0 Via1.drawing            both               200         2.2951        0  allowed
  29/0 Via2.drawing            both               357         7.8717        0  allowed
  30/0 Metal3.drawing          both               704       693.1731        0  allowed
  49/0 Via3.drawing            both                74         2.6714        0  allowed
  50/0 Metal4.drawing          both               156       366.1878        0  allowed
  66/0 Via4.drawing            both                32         1.1552        0  allowed
  67/0 Metal5.drawing          both                52       141.3040        0  allowed
  ...
  changed: 1: jrx_top (own shapes and instances)
  time: reading 4 s, layers 181 s, cells 15 s, total 201 s at 4 threads
  masks: PASS

Every other layer, the cells' Activ, GatPoly, Cont, implants and pins
included, is the same. On a copy of release 1.2's GDS with one
`sg13g2_buf_1` moved by 0.48 um the script failed::

  1/0 Activ.drawing            both                 6         1.7856        0  FAIL
  5/0 GatPoly.drawing          both                 6         1.3324        0  FAIL
  6/0 Cont.drawing             both                24         0.5552        0  FAIL
  8/2 Metal1.pin               both                 4         0.7245        0  FAIL
  masks: FAIL

Slack through the new logic
---------------------------

`make metal-paths` times the final netlist in `func` on the sign-off
command's parasitics of the top's --record run, without its 5% derate, and
gives the worst setup and hold path through each cell in use (ns):

==================  ==========  =========  ==========  =========
cell                setup slow  hold slow  setup fast  hold fast
==================  ==========  =========  ==========  =========
spare_34_flop_0     +37.197     +0.846     +38.368     +0.274
spare_34_nand2_0    +17.413     +0.992     +18.431     +0.337
spare_34_inv_0      +17.413     +0.992     +18.431     +0.337
spare_35_inv_0      +37.197     +1.366     +38.368     +0.456
spare_35_nand2_0    +16.790     +1.366     +18.246     +0.456
spare_33_nand2_0    +32.179     +1.582     +36.629     +0.553
spare_33_inv_0      +32.179     +1.582     +36.629     +0.553
spare_32_flop_0     +36.287     +0.522     +38.038     +0.181
spare_32_nand2_0    +32.179     +1.932     +36.629     +0.661
spare_02_flop_1     +4.083      +1.260     +6.206      +0.387
spare_02_inv_0      +4.083      +2.660     +6.206      +0.847
spare_02_nand2_0    +1.739      +2.649     +5.216      +0.847
spare_03_nand2_0    +1.590      +2.649     +4.868      +0.847
spare_03_inv_1      +1.590      +2.649     +4.868      +0.847
spare_00_flop_1     +38.035     +0.737     +38.639     +0.245
==================  ==========  =========  ==========  =========

The ring-side paths have most of the 40 ns `ring_clk` period, and the inputs
their 20 ns budget. The tightest is SYNC_LOST's next state in `link_clk`,
+1.590 ns at the slow corner, from the enable registers through config_load's
buffer tree (its inverse `net8284` comes at the end of that tree) and the
NAND2 in group 03. The least hold is the second stage's scan path into
`u_regs.lane_select[56]`, +0.181 ns at the fast corner. The level's worst,
from the sign-off command with its derates, is release 1.2's: setup
+0.349 ns (`func`, slow corner) and hold +0.131 ns (`ring_din[5]` into the
ring input register, fast corner). The crossing into SYNC_LOST's first stage
is bounded at 7.5 ns like the other status bits, and the constrained and
slack checks pass on it.

Spare cells after the change
----------------------------

The spare cell check, with the list of cells in use
(eco/jrx_top/metal_used.txt), held every other spare to its ties and
measured the free spares' reach. The top's farthest logic cell from a free
spare of any kind lies 344.5 um away (bound 400 um), as in release 1.2, and
the partition's 225.0 um (bound 250 um)::

  level       groups  spare cells  in use   free  spare um2  tie cells   tie um2  logic cells  spares/logic
  jrx_link        22          308       0    308     5269.0         88     638.7        21508         1.43%
  jrx_top         36          504      15    489     8622.0        144    1045.1        30488         1.65%
  spares: PASS

The scan check lists the 244 free spare flip-flops by name as off the
chains, and only they are (chains 0 and 2 of the top hold 2371 and 194
flops).

The check failed on a list that left out `spare_33_inv_0`, which is in use,
and on one that named a free cell as used::

  miss: jrx_top: input spare_33_inv_0/A is on eco_read_bit6, driven by spare_33_nand2_0/Y, not by one tie cell
  miss: jrx_top: output spare_33_inv_0/Y is on eco_read_bit6_n with _17350_/A2
  miss: jrx_top: spare_20_xor2_0 is listed as used and its output drives nothing

Release 1.2's cells_added
-------------------------

The sign-off command's frozen check gave `cells_added` 612 at the 1.2 top,
where the change added 648 cells (36 groups of 18). Run again on the 1.2
layouts, the check's own netlist of the final layout (the frozen folder's
final.v) writes each group's `sg13g2_tiehi` with no connection at all
(`sg13g2_tiehi spare_00_tiehi_0 ();`), since it has no input and its output
drives nothing. They are the only added cells without a connected pin, and
648 less the 36 tie-high cells is 612. Both figures stand: 648 cells were
placed, of which the check counts the 612 with a connection. In 1.3 the
check counts 0 added, as no cell is added.

Sign-off of the working build
-----------------------------

The first `make signoff` (commit 291a27e, the first group-01 stage) gave
`SIGNOFF PASS jrx_link` (31 checks, lock included) and `SIGNOFF FAIL jrx_top`
on record alone (`excepted_endpoints: 10708, recorded as 10694`), with every
other check passing, frozen with base layers, equiv against the 1.3
synthesis and crossings with SYNC_LOST's entry among them. Its scan check
failed as described above, and its slack check showed the first stage's scan
path at +0.066 ns. After the final patch, the top's sign-off with --record
(15 min 14 s)::

  PASS  frozen       8 of 8 items passed, 202 s
  PASS  equiv        6 of 6 items passed, 184 s
  PASS  crossings    17 of 17 items passed, 76 s
  PASS  slack        69 of 69 items passed, 150 s
  PASS  drc          3 of 3 items passed, 712 s
  PASS  lvs          11 of 11 items passed, 769 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jrx_top: 31 passed; not applicable: rebuilt, faults, record

The record moved by 14 excepted endpoints (10,694 to 10,708), 36 timed
endpoints, 106 cells of the 1.3 synthesis and 0.02 mW; setup and hold are
release 1.2's (+0.349 and +0.131 ns). The project scripts on that build:
scan_shift, spares, masks, reset_x, latency, mbist, grid, clock_views, power,
power_glitch and flat_timing passed, and clock_slew has no limit. physical
passed but read the top's hand-off database of the first patch, which the
scripts do not rebuild, and so did a `make check-handoff` there, which failed
on the first patch's top views (hold 0.066 against 0.131 ns) as it should;
both are repeated on fresh views in run 030.

The kit's extra DRC rules (signoff/extra/jrx_top.toml, `--only drc`) on the
final top GDS (sha256 e5e56b65, from the final DEF of sha1 14405c43), in
20 min 43 s::

  PASS  drc          3 of 3 items passed, 1240 s
          note: black boxes, not checked inside: jrx_link (passed in build/signoff/jrx_link/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

It ran 862 rules with no marker, and the GDS held every shape of the
database. Density rules and the stricter antenna deck were not run.

Earlier releases: `make release-1.2` rebuilt commit c9fc128 in 7 min 30 s
(partition f69d40ad, top 369c9480, as released), and failed as it should
with a wrong expected sum given on its command line. `make release-1.1`
rebuilt c507eb1 in 8 min 9 s (9dcfdfc3 and 1cfe7c6a, as released), and
release 1.0 (4ccbfb98 and 1cfe7c6a) was rebuilt by both.

CI: `.ci/run` in a fresh clone of commit dde144c with an empty HOME, "5
passed, 0 failed" in 12 min 25 s.

The picture runs/jrx_top_metal.png (`make picture-metal`) shows the new nets
and the cells in use over the top's west column and south strip.
