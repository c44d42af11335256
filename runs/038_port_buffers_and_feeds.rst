038 Top port buffers fixed, crossing SRAM feeds trimmed, leaves balanced with fewer cells
========================================================================================

The top was laid out again by `make gds-top THREADS=4` in the working build,
seven times (trials a to g) between commits 839252a and 99ffd0e, each from
the stage that the change reached. The partition ran again from its
floorplan in trials c, e, f and g, since the leaf balancing lives in a file
that both levels read, and its final DEF stayed release 1.4's every time
(sha1 31857779). Trial g is commit 99ffd0e. It took 13 min 3 s for both
levels, the partition included. Sign-off of trial g's layouts is run 039.

Port buffers
------------

On release 1.4's top (run 036) the port buffer report, new in the sign-off
scripts, fails 13 ports. Detailed placement had put every port buffer within
8.04 um of its pin. The clock tree stage then legalized the balancing
buffers, the gathered synchronizer stages and the repairs' cells around them,
and carried the buffers away:

::

  scan_in[9]               INPUT     input663                 sg13g2_buf_2             380.16
  sync_n[3]                OUTPUT    output821                sg13g2_buf_1             269.76
  sync_n[2]                OUTPUT    output820                sg13g2_buf_1             250.86
  scan_in[7]               INPUT     input661                 sg13g2_buf_2             246.48
  smp_ready                INPUT     input664                 sg13g2_buf_4             207.12
  port_buffers: jrx_top, 824 port buffers, 3 clock ports left out, largest distance 380.16 um
    (scan_in[9]), pin centre to buffer outline, Manhattan, 13 over 16.00 um, 0 ports without a buffer
  port_buffers: FAIL

The report also failed on a copy of the partition's DEF in which a second
cell was joined to the net of `lane_data[117]` ("no port buffer at
lane_data[117]: 2 cells on net lane_data[117], not one buffer").

The top's flow now fixes every port buffer at the end of detailed placement,
and again at the end of the tree stage, the global route and the routed
repair, where a hold repair may have put a new cell between a port and its
buffer. On trial g:

::

  lane_data[245]           INPUT     hold14493                sg13g2_dlygate4sd2_1      12.90
  lane_data[371]           INPUT     input303                 sg13g2_buf_1               8.04
  port_buffers: jrx_top, 824 port buffers, 3 clock ports left out, largest distance 12.90 um
    (lane_data[245]), pin centre to buffer outline, Manhattan, 0 over 16.00 um, 0 ports without a buffer
  port_buffers: jrx_link, 292 port buffers, 2 clock ports left out, largest distance 15.24 um
    (ring_rst_n), pin centre to buffer outline, Manhattan, 0 over 16.00 um, 0 ports without a buffer
  port_buffers: PASS

The farthest top port buffer, `hold14493`, is a delay cell that the tree
stage's hold repair put between `lane_data[245]` and its buffer. It was fixed
where the repair put it. The partition's flow is unchanged, and its layout
passes as it stands.

=================================  ==========  ==========
port buffers                       run 036     trial g
=================================  ==========  ==========
top, farthest from its pin         380.16 um   12.90 um
top, over 16 um                    13          0
top, moved over 20 um after        10          0
detailed placement
partition, farthest                15.24 um    15.24 um
=================================  ==========  ==========

Trials
------

Each trial was judged on the routed repair's own extraction (`clocks:` and
`timing:` lines of the eco stage's log), at the slow corner.

=====  ===============================================  ==========  ========  ==========  =========
trial  change                                           `link_clk`  `emu_clk`  SRAM leads  setup
                                                        spread      spread                 (flow)
=====  ===============================================  ==========  ========  ==========  =========
036    release 1.4                                      0.168 ns    0.077 ns  0.44 to     +0.131
                                                                              0.98 ns
a      port buffers fixed; the feeds hung again on      stopped at the tree stage: spread
       the balanced tree                                0.445 ns there
b      feeds trimmed by one cell's master instead       0.230 ns    0.166 ns  0.35 to     +0.153
                                                                              0.60 ns
c      each balancing buffer sized for its leaf         0.156 ns    0.051 ns  0.37 to     +0.206
       (`sg13g2_buf_4` to `sg13g2_buf_16`)                                    0.52 ns
d      two trim cells, every combination of masters     0.152 ns    0.056 ns  0.47 to     +0.198
                                                                              0.51 ns
e      leaf's own buffer sized first; `sg13g2_buf_2`    0.206 ns    0.078 ns  0.48 to     +0.161
       allowed, slew at most 0.15 ns                                          0.52 ns
f      e, late leaves sized at the routed repair,       0.205 ns    0.060 ns  0.48 to     +0.142
       repair 0.05 ns beyond its aim                                          0.52 ns
g      f, routed chains ahead of the leaf's own         0.138 ns    0.059 ns  0.48 to     +0.209
       buffer                                                                 0.52 ns
=====  ===============================================  ==========  ========  ==========  =========

Trial a re-hung the feeds after the balancing. Each chain moved from one tree
net to another and took its load with it, so balanced leaves moved again.
Trial b trimmed the feeds by master instead, which moves no net.

Trial b's spread came from the balancing itself. One `sg13g2_buf_4` on a
leaf that an `sg13g2_buf_16` had driven took 0.26 ns (the router's timer on the tree
stage's database, slow corner, placement estimates):

::

  clock_balance_link_clk_9612450 A 3.340 X 3.598 slewA 0.029 in-net clknet_leaf_39_link_clk fanout 2
    driver clkbuf_leaf_39_link_clk sg13g2_buf_16

Trial c sizes each new buffer for its leaf. Its single trim cell left steps
of up to 0.2 ns between masters (port A of buffer 0 at 0.366 ns), which two
trim cells closed in trial d. Trial e slowed each early leaf's own buffer
before adding one and allowed `sg13g2_buf_2`, which took a tenth off the
clock group's power (table below) but left late leaves at the routed repair.
Those were its own chains, inserted between a leaf's net and its pins, whose
new wires carried no parasitics when the chain length was chosen: the latest
leaf ended 0.19 ns above the target. Trial g puts the chain ahead of the
leaf's own buffer, beside it, where the leaf's wire keeps its extracted load
and the timer reads each new buffer's delay directly.

Balancing cells and clock power
-------------------------------

Before trial b, four other ways to balance the top's leaves with fewer or
smaller cells were tried on release 1.4's flow, each from the tree stage to
the routed repair in a build of its own. The clock power below is the router's
`report_power` on each routed repair's database at the slow corner with the
flow's extraction and a uniform activity of 0.1, the same script for all. It
only compares the layouts. It is not the sign-off power (run 039).

=====================================  ====================  ==========  =========  =========
layout                                 balancing cells       `link_clk`  setup      clock
                                                             spread      (flow)     group
=====================================  ====================  ==========  =========  =========
release 1.4 (run 036, rebuilt)         712 `sg13g2_buf_4`    0.168 ns    +0.131     14.10 mW
no `link_clk` balancing at the tree    341 `sg13g2_buf_4`    0.241 ns    +0.206     12.52 mW
stage
`sg13g2_buf_2` at both stages          683 `sg13g2_buf_2`    0.228 ns    -0.106     12.76 mW
gated trees shifted whole on routed    85 `sg13g2_buf_4`     0.258 ns    +0.203     11.33 mW
wires
the same, SRAM trees left to the       263 `sg13g2_buf_4`    0.274 ns    +0.188     12.17 mW
leaves
trial d                                620, of them 37       0.152 ns    +0.198     14.90 mW
                                       `sg13g2_buf_16`
trial g                                522 (212              0.138 ns    +0.209     12.68 mW
                                       `sg13g2_buf_2`), and
                                       408 leaf buffers
                                       resized
=====================================  ====================  ==========  =========  =========

Trial g's tree stage resized 278 leaf buffers and added 315 buffers (212
`sg13g2_buf_2`, 62 `sg13g2_buf_4`, 13 `sg13g2_buf_8`, 28 `sg13g2_buf_16`);
the routed repair resized 130 more and added 207 `sg13g2_buf_4`. Shifting a
gated tree whole behind its gate failed because one `sg13g2_buf_4` there
adds over 0.1 ns on routed wires, and the delay cells
(`sg13g2_dlygate4sd1_1`) and `sg13g2_buf_1` were left out, since at 25 to
40 fF they leave 0.17 to 0.26 ns of slew at the slow corner.

Crossing SRAM leads and hold cells
----------------------------------

The routed repair of trial g picked these masters (trim, trim, feed buffer):

::

  clocks: feed g_buffer0_u_buffer_u_macro_A led by 0.666 ns, now 0.524 ns, over sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_buf_8
  clocks: feed g_buffer3_u_buffer_u_macro_A led by 0.784 ns, now 0.482 ns, over sg13g2_buf_1 sg13g2_dlygate4sd3_1 sg13g2_buf_2
  clocks: crossing SRAM leads within 0.026 ns of 0.50 ns

=======================================  ===================  ===================
after the routed repair, flow            run 036              trial g
=======================================  ===================  ===================
port A lead                              0.76 to 0.89 ns      0.492 to 0.520 ns
port B lead, `func`                      0.44 to 0.66 ns      0.484 to 0.510 ns
port B lead, `mbist`                     0.76 to 0.98 ns      0.483 to 0.511 ns
hold cells ahead of the SRAM inputs      199                  365 (3470.9 um2)
=======================================  ===================  ===================

The 166 further hold cells are the price of 0.3 ns less lead at port A, where
the SRAM's hold binds at the fast corner. The sign-off setup of the BIST read
paths from port B, which the smaller `mbist` lead shortens, is in run 039.

Routed repair
-------------

Release 1.4's routed repair reached +0.198 ns on its own estimates and ended
at +0.131 ns once its 78 buffers and 586 hold cells were legalized and
routed. Trial e lost 0.046 ns the same way (+0.207 to +0.161 ns), on the
clock gate enable of `u_link_control.u_extremes_gate` and the reset recovery
of `u_sysref_lmfc.sysref_capture`. The repair now works 0.05 ns beyond its
aim of 0.2 ns, and trial g ended at +0.209 ns, hold +0.135 ns, on the flow's
extraction.

Not checked here
----------------

Sign-off timing, spreads, power and the hand-off views of trial g are run
039. Seeds were not swept.
