036 Top clock leaves balanced, synchronizers gathered, flow timing against sign-off
===================================================================================

Both levels were laid out again by `make gds-top THREADS=4` at commit
e9aaec6 in the working build (9 min 9 s for both levels from synthesis),
with the partition of run 034, the capture mode of run 035 in the
constraints and in the flow's timed stages, and the changes below. The
trials before it ran `make route-top THREADS=4` on working states between
commits 12074a6 and 9a4ea4f, with run 033's partition flow, rebuilt with the kit's vias, up to trial g.
Sign-off figures come from `make signoff-top-timing signoff-link-timing` on
the final layouts and from the whole `make signoff` of run 037.

Flow timing against sign-off
----------------------------

`make correlation` times each routed level at the slow corner in `func` on
two extractions of the same database: the routed repair's own and the last
sign-off run's. Both use the kit's rules and scale the capacitance by 1.12.
On release 1.4's routed top of run 033 the flow read the worst endpoints 13
to 260 ps kinder than sign-off. The database held the platform's via
resistance, a tenth of the kit's (Via1 to Via4 at 2.22 ohms after the
slow corner's factor, against 20), which the routed repair's extraction
takes and sign-off's does not. With the kit's values the gap on the same
layout fell to -17 to +15 ps, and the partition's, whose worst paths are
SRAM reads with short wires, was -8 to -2 ps.

==========================================================  ========  ===========  ===========
endpoint (run 033's top, 5 of the 20 worst)                 sign-off  flow, 2 ohm  flow, kit
==========================================================  ========  ===========  ===========
`u_crossbar.g_link[3].g_lane[0].lane_word[24]`              +0.157    +0.417       +0.143
`u_crossbar.g_link[3].g_lane[0].lane_word[19]`              +0.162    +0.417       +0.144
`u_link_control.lane_gate_enable[3]`                        +0.234    +0.368       +0.249
`u_crossbar.g_link[3].g_lane[2].lane_word[32]`              +0.261    +0.380       +0.265
`u_crossbar.g_link[3].g_lane[0].lane_word[0]`               +0.384    +0.397       +0.376
==========================================================  ========  ===========  ===========

On this run's layout, with the kit's vias in the flow, the 20 worst
endpoints of the top read -63 to +53 ps from sign-off (the worst, the clock
gate enable of `u_link_control.u_extremes_gate`, +0.131 ns in the flow and
+0.194 ns at sign-off), and the partition's within 0 to +5 ps. The
remaining gap is the two routers' own extraction of the same wires: the
flow's holds 0.4% more capacitance and about twice as many coupling
capacitors. The routed repair at the top aims at 0.2 ns, the release's
+0.15 ns and the flow's largest kindness of 53 ps rounded.

The whole report of `make correlation` on this run's layouts, against the
extraction of the `make signoff` below:

::

  correlation: jrx_link, slow corner, func
  ============================================  ========  ======  ========
  endpoint                                      sign-off  flow    gap flow
  ============================================  ========  ======  ========
  g_lane[3].u_deskew.read_data[6]$_DFF_PP0_/D   +1.603    +1.604  +1      
  g_lane[3].u_deskew.read_data[5]$_DFF_PP0_/D   +1.604    +1.606  +2      
  u_mbist.b_capture[68]$_DFF_PP0_/D             +1.604    +1.604  -0      
  u_mbist.b_capture[75]$_DFF_PP0_/D             +1.607    +1.609  +2      
  u_mbist.a_capture[78]$_DFF_PP0_/D             +1.608    +1.610  +2      
  u_mbist.b_capture[15]$_DFF_PP0_/D             +1.628    +1.628  +1      
  u_mbist.b_capture[16]$_DFF_PP0_/D             +1.629    +1.629  +0      
  g_lane[2].u_deskew.read_data[4]$_DFF_PP0_/D   +1.644    +1.645  +1      
  g_lane[2].u_deskew.read_data[21]$_DFF_PP0_/D  +1.645    +1.647  +2      
  u_mbist.b_capture[85]$_DFF_PP0_/D             +1.654    +1.658  +5      
  u_mbist.b_capture[102]$_DFF_PP0_/D            +1.654    +1.659  +5      
  u_mbist.b_capture[101]$_DFF_PP0_/D            +1.656    +1.661  +5      
  u_mbist.b_capture[40]$_DFF_PP0_/D             +1.659    +1.664  +5      
  g_lane[2].u_deskew.read_data[11]$_DFF_PP0_/D  +1.663    +1.665  +2      
  g_lane[0].u_deskew.read_data[15]$_DFF_PP0_/D  +1.666    +1.668  +2      
  g_lane[3].u_deskew.read_data[31]$_DFF_PP0_/D  +1.667    +1.669  +2      
  g_lane[1].u_deskew.read_data[8]$_DFF_PP0_/D   +1.670    +1.674  +4      
  u_mbist.b_capture[79]$_DFF_PP0_/D             +1.672    +1.675  +3      
  g_lane[3].u_deskew.read_data[8]$_DFF_PP0_/D   +1.674    +1.674  +0      
  g_lane[3].u_deskew.read_data[28]$_DFF_PP0_/D  +1.675    +1.679  +4      
  ============================================  ========  ======  ========
  correlation: flow reads -0 to +5 ps against sign-off on the 20 worst endpoints (positive: the flow is kinder)
  correlation: jrx_top, slow corner, func
  ========================================================  ========  ======  ========
  endpoint                                                  sign-off  flow    gap flow
  ========================================================  ========  ======  ========
  u_link_control.u_extremes_gate.u_cell/GATE                +0.194    +0.131  -63     
  u_crossbar.g_link[0].g_lane[0].lane_word[10]$_DFF_PP0_/D  +0.572    +0.577  +5      
  u_link_control.lane_gate_enable[5]$_DFF_PP0_/D            +0.589    +0.579  -10     
  u_crossbar.g_link[0].g_lane[0].lane_word[31]$_DFF_PP0_/D  +0.617    +0.670  +53     
  u_crossbar.g_link[0].g_lane[0].lane_word[27]$_DFF_PP0_/D  +0.631    +0.625  -6      
  u_crossbar.g_link[3].g_lane[2].lane_word[25]$_DFF_PP0_/D  +0.712    +0.692  -19     
  u_crossbar.g_link[0].g_lane[0].lane_word[33]$_DFF_PP0_/D  +0.715    +0.723  +8      
  u_link_control.lane_gate_enable[2]$_DFF_PP0_/D            +0.732    +0.713  -19     
  u_crossbar.g_link[0].g_lane[1].lane_word[27]$_DFF_PP0_/D  +0.740    +0.719  -21     
  u_link_control.u_copies_gate.u_cell/GATE                  +0.748    +0.732  -16     
  u_crossbar.g_link[3].g_lane[2].lane_word[14]$_DFF_PP0_/D  +0.749    +0.722  -26     
  u_crossbar.g_link[0].g_lane[0].lane_word[6]$_DFF_PP0_/D   +0.750    +0.762  +12     
  u_crossbar.g_link[3].g_lane[2].lane_word[31]$_DFF_PP0_/D  +0.754    +0.726  -29     
  u_crossbar.g_link[3].g_lane[3].lane_word[38]$_DFF_PP0_/D  +0.756    +0.749  -7      
  u_mbist.b_capture[31]$_DFF_PP0_/D                         +0.760    +0.757  -3      
  u_crossbar.g_link[3].g_lane[2].lane_word[23]$_DFF_PP0_/D  +0.763    +0.727  -35     
  u_crossbar.g_link[0].g_lane[0].lane_word[36]$_DFF_PP0_/D  +0.763    +0.767  +4      
  u_link_control.lane_gate_enable[3]$_DFF_PP0_/D            +0.764    +0.743  -21     
  u_crossbar.g_link[0].g_lane[0].lane_word[21]$_DFF_PP0_/D  +0.769    +0.787  +18     
  u_crossbar.g_link[0].g_lane[1].lane_word[10]$_DFF_PP0_/D  +0.771    +0.776  +6      
  ========================================================  ========  ======  ========
  correlation: flow reads -63 to +53 ps against sign-off on the 20 worst endpoints (positive: the flow is kinder)

Top clock tree
--------------

The top's tree builder balanced each clock gate's own tree but not the
gated trees, the trunk and the partitions' clock pins against each other. On
run 033's top the writer's gated sample registers, which feed port A of the
crossing SRAMs, lay 0.1 to 0.3 ns before the rest of `link_clk`, so the
SRAM feeds, aimed 0.5 ns ahead of the mean, led them by only 0.10 to
0.15 ns at the fast corner, where the SRAM's hold of about 0.37 ns binds.
Release 1.3's sample registers had led by 0.15 to 0.19 ns. Hold repair put
367 cells ahead of the SRAM inputs, against 264 in release 1.3, 129 of them
at port A of buffer 0.

`flow/common/balance_tree.tcl` now balances the leaves, each net that
drives register clock pins, and each partition's clock pin at its arrival
plus the insertion delay of the partition's slow view. An early leaf gets
`sg13g2_buf_4` buffers between its net and its pins: at the clock tree
stage on the placement's estimates, after the SRAM feeds hang on the trees,
and at the routed repair on the extracted wires, against the 90th
percentile of the leaves' means. Each trial below was judged at the routed
repair's extraction (`clocks:` lines of the eco stage's log).

=======  ====================================================  ===========  =========  ===========
trial    change                                                `link_clk`   setup,     hold cells
                                                                spread,      flow       at SRAM
                                                                slow                    inputs
=======  ====================================================  ===========  =========  ===========
run 033  release 1.4's top                                     0.322 ns     +0.368     367
a        kit's via resistance in the flow                      0.523 ns     +0.360     not counted
b        gate branches balanced, target re-read each round     stopped: a   not run    not run
                                                               partition
                                                               pin
                                                               delayed
                                                               twice, and
                                                               the target
                                                               ran away
c        gate branches against a fixed target                  0.569 ns     +0.311     not counted
d        leaves balanced after the feeds (estimates)           0.411 ns     +0.205     148
e        d and leaves on the extracted wires, cells locked     stopped:     not run    not run
                                                               legalization
                                                               failed
                                                               (DPL-0033)
f        d and leaves on the global route's estimates          0.435 ns     +0.214     not counted
g        d and leaves on the extracted wires, unlocked         0.176 ns     +0.192     141
final    g with the new partition, synchronizers gathered,     0.168 ns     +0.131     199
         capture repaired, slews repaired after legalizing
=======  ====================================================  ===========  =========  ===========

The global route's estimates spread the leaves about as far as the
extraction did but not in the same places (trial f), and placement's
estimates put the leaves of the north strip's tree up to 0.25 ns later than
the extraction, so only the extracted wires serve for the last step.
Legalizing the routed repair's buffers with every other cell locked left
hold cells overlapping (trial e); without the locks the legalizer moves
neighbours, whose nets the incremental route then wires again. That moved
the test enable tree's buffers in the final trial, and sign-off's
electrical check found 10 pins over the slew limit on the
`u_regs.u_copy_gate` test enable (2.844 ns against 2.507); a second slew
repair and legalization after the first cleared it.

Synchronizers and hold cells
----------------------------

The top's flow gathers the synchronizer stages with the partition's
procedure after global placement, before each legalization of the detailed
placement, after the tree's repair, after the partition diodes and at the
routed repair. `make report-layout` on this run's layouts:

=====================================  ==================  ==================
figure                                 run 033             this run
=====================================  ==================  ==================
largest stage distance, partition      575.0 um            18.96 um
largest stage distance, top            460.9 um            9.54 um
hold cells ahead of SRAM inputs, top   367 (3665 um2)      199 (1791 um2)
hold cells, partition                  191 (1475 um2)      367 (4111 um2)
=====================================  ==================  ==================

The partition's rise comes from its SRAM lead, now 0.5 ns as the plan
gives against 0.87 ns before (run 034).

Sign-off of this run's layouts
------------------------------

`make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8 --record"` in the
working build, at commit e9aaec6 (55 min 13 s), wrote runs/signoff.csv:

::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS jrx_top: 31 passed; not applicable: rebuilt, faults, record
  latency PASS, scan_shift PASS, reset_x PASS, power PASS, power_glitch PASS,
  mbist PASS, physical PASS, flat_timing FAIL, clock_slew NOT LIMITED, spares PASS

The flat timing read -0.071 ns in `mbist` at the slow corner, at the enable
of `u_link_control.u_extremes_gate`, where `func` read +0.194 ns on the same
path. The gates' delays on that path rose by 20 to 25% with equal input
slews: with the partitions read as netlists, the constants of `mbist` reach
the top's gates through them and select the state-dependent arcs of the
`sg13g2_a221oi_1` chain, which the top's sign-off with the partitions'
views never selects. In `mbist` the test enable holds the gate open, so its
enable is not used. At commit 73cf126 the flat check leaves out the gating
check of every gate whose test enable the mode holds at 1, and times
`capture` too (`make signoff-flat_timing`):

::

  mode     corner            setup WNS   setup TNS   hold WNS   hold TNS  ...  open gates  result
  func     slow_1p08V_125C       0.194       0.000      0.341      0.000  ...           0  pass
  func     fast_1p32V_m40C       2.538       0.000      0.118      0.000  ...           0  pass
  mbist    slow_1p08V_125C       0.572       0.000      0.341      0.000  ...         165  pass
  shift    slow_1p08V_125C       0.760       0.000      0.341      0.000  ...         170  pass
  capture  slow_1p08V_125C       0.760       0.000      0.341      0.000  ...           0  pass
  capture  fast_1p32V_m40C       5.058       0.000      0.118      0.000  ...           0  pass
  flat: PASS

The physical check, with the plan's spread budget of 0.25 ns:

::

  jrx_link link_clk  slow  2210 registers  1.370 to 1.534 ns  spread 0.164  budget 0.250
  jrx_link ring_clk  slow   204 registers  0.668 to 0.698 ns  spread 0.030  budget 0.250
  jrx_top  emu_clk   slow   906 registers  2.556 to 2.631 ns  spread 0.075  budget 0.250
  jrx_top  link_clk  slow  2372 registers  3.338 to 3.498 ns  spread 0.159  budget 0.250
  jrx_top  ring_clk  slow   194 registers  2.110 to 2.129 ns  spread 0.018  budget 0.250
  physical: PASS

=======================================  ==================  ==================
figure                                   run 033             this run
=======================================  ==================  ==================
standard cells at full load              143.42 mW           149.18 mW
total at full load                       281.59 mW           287.34 mW
total with typical delays and glitches   289.79 mW           295.74 mW
idle standard cells                      3.9%                3.8%
one link                                 27.2%               27.0%
setup, partition / top / flat            +1.713 / +0.157 /   +1.605 / +0.195 /
                                         +0.157 ns           +0.194 ns
hold, partition / top / flat             +0.116 / +0.139 /   +0.150 / +0.121 /
                                         +0.107 ns           +0.118 ns
static drop, top VDD / VSS               1.20% / 0.97%       1.04% / 0.99%
top mutants, whole draw with the extra   26 of 30            27 of 30
bench
=======================================  ==================  ==================

The standard cells' power rose by the top's 712 balancing buffers (387 at
the clock tree stage, 325 on the extracted wires) and by the partition's
hold cells ahead of the deskew SRAMs, whose lead fell to 0.5 ns.

Release checks
--------------

At commit 4e33fec, on the same layouts in the working build:

::

  signoff run signoff/jrx_link.toml --release      SIGNOFF PASS jrx_link: 31 passed (16 min 54 s)
  signoff run signoff/jrx_top.toml --release       SIGNOFF PASS jrx_top: 32 passed (27 min 49 s)
    mutants, testbench alone: partition 29 of 30 and 19 of 20, top 27 of 30 and 19 of 20
  signoff run signoff/extra/jrx_top.toml --only drc   drc 3 of 3 passed, 862 KLayout rules (45 min 55 s)
  make check-handoff                               92 checks, 12 failed (11 min 28 s)

Every slack row of `make check-handoff` equals sign-off's, in all four
modes at three corners at both levels, and the partition's Liberty rows
pass. The top's 12 Liberty rows fail on the same 8 arcs:

::

  handoff: jrx_top liberty/func/slow: FAIL, read and linked; 296 arcs of 37 ports,
    worst gap +139.3 ps (output sync_n[3] link_clk 0.3294:0.3 rise max); 8 outside the tolerance,
    first output sync_n[2] link_clk 0.3294:0.3 fall max: view 7.2169, block 7.1101 ns

At the 0.18 pF point the same arcs agree within 7.4 ps. The two outputs'
port buffers, `sg13g2_buf_1` cells that the flow puts beside their pins,
stand 255 um (`output820`, `sync_n[2]`) and 274 um (`output821`,
`sync_n[3]`) from them in this run's DEF. They stood at their pins after
detailed placement and were moved within the clock tree stage, whose
legalizations now also place its 387 balancing buffers and gather the
synchronizer stages. Ten port
buffers lie more than 20 um from where run 033's flow left them, the
farthest 378 um (`input663`). A weak buffer at the end of a long wire to a
0.3 pF load is where the view and the routed block part. Fixing the port
buffers in place before the tree stage legalizes would keep them at their
pins; it was not done, since it needs the layouts and their sign-off again.

Not done in this run: placement seeds were not swept, and the flow's
routed repair ended at +0.131 ns against its 0.2 ns aim, since legalizing and
routing its changes cost 0.07 ns; sign-off read +0.195 ns.
