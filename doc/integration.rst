SHADDOCK-JRX integration guide
==============================

SHADDOCK-JRX is the JESD204B subclass-1 receiver of the converter-to-emulator
chip, built in IHP SG13G2. It takes sixteen 5.333 Gb/s lanes as 40-bit coded
words on `link_clk`, recovers four links of four lanes, aligns them to SYSREF,
keeps one sample in D and delivers 256-bit sample sets on `emu_clk` as 128-bit
valid/ready beats. A byte-wide register ring on `ring_clk` configures it.

You receive the block as one hard macro, `jrx_top`. It contains the lane
crossbar, SYSREF capture, the LMFC counter, the release logic and four crossing
SRAMs, and it places four copies of the hardened link partition `jrx_link`
(`u_link0` in the south to `u_link3` in the north). Each partition holds four
deskew SRAMs, so the block contains 20 SRAMs of the kit's type
`RM_IHPSG13_2P_256x32_c2_bm_bist`. What you see at the ports and in the
registers is defined in the SHADDOCK-JRX interface specification, and the
structure behind it in the SHADDOCK-JRX plan.

This guide describes release 1.7, which replaces release 1.6 in the chip.
At the top's pins and in the registers you see release 1.3's block. The
ports, their order and place, the outline, the budgets, the power taps and
the register map are unchanged, and the sign-off command holds the ports,
pins, pin order and outline of both levels to release 1.3's layouts. The
partition has one pin more than in release 1.3, `link_sync_n`, which follows
its last west pin at the same pitch and which the top drives inside the
block. The partition's frozen check excepts that pin alone. The rules that
release 1.3 added at the register ring still hold:

- A burst of ring packets that is already running when the ring logic
  leaves reset is dropped whole, up to its first gap. Start the first packet
  after a ring reset at the fourth `ring_clk` edge after `ring_rst_n` rises
  or later.
- STATUS bit 6, SYNC_LOST, records a loss of code-group sync, which the
  restart it causes would otherwise erase. `link_rst_n` and a LINK_ENABLE
  rise clear it.
- Software must not write a configuration register in the two `ring_clk`
  cycles after `link_rst_n` rises while a LINK_ENABLE bit is set, or must
  clear a LINK_ENABLE bit and set it again after such a write.

The SHADDOCK-JRX interface specification, sections Register ring, Top
registers and Requests that meet, gives the rules.

The block's behaviour at the pins differs from release 1.4's in these points,
which the interface specification gives in sections Link start-up, Latency
and Clocks, resets and modes:

- A lane takes the K28.0 that opens ILAS only while its link's `sync_n` is
  1, so an ILAS that a converter began before a restart is not taken as the
  new one.
- A flush or `link_rst_n` clears the crossing-buffer reader at the third
  `emu_clk` edge after it starts, and up to two sets that the reader had
  read by then follow whole at the sample port. After that the port
  delivers only sets written after the flush. The reader's alive flag rises
  at the sixth `emu_clk` edge after the reset or flush ends, and the writer
  takes sets again within three `link_clk` cycles of it.
- Every bit of a lane word takes the lane latency of 8 `link_clk` cycles.
  The lane input register loads the pin word that holds the word's first
  bit at edge 1, and the deskew SRAM latches the word at edge 8. Every lane
  edge of the start-up is counted from that pin word.

Since release 1.4 the clocks of the register banks that load seldom are
gated at both levels, and the aligner holds at zero the inputs of its comma
search while the lane is in sync and of its look-ahead code-group checks
once ILAS has started. The gates change no register value. The SHADDOCK-JRX
plan, section Power recovery of release 1.4, lists each gate and its bank,
and section Power gives the power.

The top is laid out by the flow from release 1.7's RTL, so its layout,
final netlist, clock trees, scan chain order and spare cell places are new;
the partition's layout is release 1.6's. The top carries 36 spare cell
groups of its own flow, and every spare cell of both levels is free.

Hand-off views
--------------

`make handoff` builds every view of both levels into build/release/views, and
the GDS file of each level. Both levels come from the flow, which builds them
from the RTL: `make gds-link` builds the partition and `make gds-top` the top.
The sign-off build also runs `make release-1.3`, which rebuilds release 1.3
from its commit's own files in build/release-1.3/tree for the sign-off
command's frozen check. It stops unless the final DEF files match those of
the release by sha1 (partition f69d40ad, top 14405c43), and it stops with a
message if the repository's history lacks the release commit, so you must
clone the repository with its full history. `make release-1.0`,
`make release-1.1` and `make release-1.2` rebuild the earlier releases the same
way.

.. list-table::
   :header-rows: 1
   :widths: 20 32 30 18

   * - view
     - `jrx_top`
     - `jrx_link`
     - target
   * - layout (GDS)
     - build/jrx_top/final.gds, which contains the layouts of the
       partitions, the standard cells and the SRAMs
     - build/jrx_link/final.gds
     - `gds-top`, `gds-link`
   * - abstract (LEF)
     - jrx_top.lef
     - jrx_link.lef
     - `views-release-top`, `views-release-link`
   * - timing model (Liberty) of `func`, slow, typ and fast
     - jrx_top_slow.lib, jrx_top_typ.lib, jrx_top_fast.lib
     - jrx_link_slow.lib, jrx_link_typ.lib, jrx_link_fast.lib
     - `views-release-top`, `views-release-link`
   * - timing models of `mbist`, `shift` and `capture`, one file a mode
       and corner
     - jrx_top_MODE_CORNER.lib, such as jrx_top_capture_fast.lib
     - jrx_link_MODE_CORNER.lib, such as jrx_link_shift_typ.lib
     - `views-release-top`, `views-release-link`
   * - final netlist
     - jrx_top.v
     - jrx_link.v
     - `views-release-top`, `views-release-link`
   * - parasitics (SPEF), one file an extraction corner
     - jrx_top_slow.spef, jrx_top_typ.spef, jrx_top_fast.spef
     - jrx_link_slow.spef, jrx_link_typ.spef, jrx_link_fast.spef
     - `views-release-top`, `views-release-link`
   * - constraints (SDC), one file a mode and corner
     - jrx_top_MODE_CORNER.sdc, such as jrx_top_func_slow.sdc
     - jrx_link_MODE_CORNER.sdc, such as jrx_link_capture_fast.sdc
     - `views-release-top`, `views-release-link`
   * - constraints of each `func` timing model, one file a corner
     - jrx_top_slow.sdc, jrx_top_typ.sdc, jrx_top_fast.sdc
     - jrx_link_slow.sdc, jrx_link_typ.sdc, jrx_link_fast.sdc
     - `views-release-top`, `views-release-link`

The SPEF files come from OpenROAD's extraction with the kit's rules, which
gives the same parasitics as the sign-off command's extraction. The kit's
rules are nominal, so the typical file is the nominal extraction, and the slow
and fast files carry its capacitance scaled by 1.12 and 0.88 with the
resistance unchanged. Each timing model and each mode's constraints are
written in a session of their own with one corner loaded, from that corner's
SPEF file, because the port budgets count from the register nearest the mean
clock arrival, and that register differs from corner to corner. A model is
made from its mode's constraints without their input driving cells. The
`func` model's SDC file holds the constraints as the timer held them for the
model. Each other mode's model is made from that mode's SDC file of the same
corner, less its `set_driving_cell` lines. The top's models are written with
the partition's models of the same mode and corner. The top's constraints are
written with the partition's `func` models, which the top's sign-off reads in
every mode.

Because the top's sign-off takes one partition model a corner, the `func`
one, it does not time the partition's own `mbist`, `shift` and `capture`
arcs. Two checks cover them. The partition's sign-off times its whole netlist
in every mode. The flat timing of the sign-off scripts reads both final
netlists as one design, with each level's sign-off parasitics (the
partition's under each of its four instances) and the top's constraints of
each mode, and times every mode at the slow and fast corners, so the paths
across the partition's pins are timed there in each mode on the netlists
themselves. Its report is build/signoff_scripts/flat_timing.rpt, with one log
a mode and corner beside it.

`make check-handoff` reads the views as an integrator would and checks them
against the interface specification, the plan and the sign-off reports of
both levels. It builds nothing, so run it after `make signoff`. Its report is
build/release/handoff/check_handoff.rpt.

To place the block as a hard macro you need the top's GDS, LEF and timing
models. The top's netlist instantiates `jrx_link` four times and the SRAMs by
their kit name, so a flat simulation or a flat timing run needs both netlists,
the SPEF files of both levels and the kit's cell and SRAM models. The scan
chains exist only in the final netlists. They are stitched during layout, and
the RTL ties the top's `scan_out[2:0]` low.

`make handoff-full` builds views of the same two layouts with the flow's own
view scripts, the partition's into build/abstract, which the top's flow reads,
and the top's into build/views. `make check-handoff` checks only the views in
build/release/views, so integrate those.

Each LEF blocks every layer that its level uses over the whole outline. The
top uses every layer up to TopMetal2, so you route nothing across the block.

==========  ==================  ==================
corner      standard cells      SRAMs
==========  ==================  ==================
slow        1.08 V, 125 C       1.08 V, 125 C
typ         1.20 V, 25 C        1.20 V, 25 C
fast        1.32 V, -40 C       1.32 V, -55 C
==========  ==================  ==================

The fast SRAM view is the kit's, at -55 C. Setup is timed at the slow corner,
and hold at the slow and fast corners.

Outline and pins
----------------

The die is 2220.00 x 3776.22 um and the partition 1709.76 x 676.62 um. The
partitions are placed unmirrored (R0) at x = 355.20 um, with their south edges
at y = 83.78, 800.40, 1517.02 and 2233.64 um, and 40 um channels between them
(run 006).

=============  ==========================  ======================================
region         size                        contents
=============  ==========================  ======================================
west column    350.40 um wide, full        lane input registers, crossbar,
               height                      SYNC~ registers, `link_clk` root and
                                           link gates, LMFC and release
partitions     four, stacked               `u_link0` to `u_link3`
east column    150 um wide                 sample buses north to the crossing
                                           buffers
north strip    862.18 um tall              crossing SRAMs in two facing rows,
                                           writer, reader, sample port and the
                                           top's BIST controller between them
south strip    80 um tall                  SYSREF capture, ring input and the
                                           top's ring node, BIST and test control
=============  ==========================  ======================================

The top's pins follow the order below, from south to north on the west and
east edges and from west to east on the south edge. The LEF gives the exact
place of each pin.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - layer
     - pins in order
   * - west
     - Metal3
     - Beside partition k, over its height, `lane_data[160k]` to
       `lane_data[160k+159]` and then `sync_n[k]`. In the channel between
       `u_link1` and `u_link2`, beside the clock root, `link_clk` and then
       `link_rst_n`.
   * - east
     - Metal3
     - From the south row of crossing SRAMs to the north end of the core,
       `emu_clk`, `emu_rst_n`, `smp_ready`, `smp_valid`, `smp_last`, then
       `smp_data[0]` to `smp_data[127]`.
   * - south
     - Metal2
     - From the middle of the west column to the east end of the partitions,
       `sysref`, `ring_clk`, `ring_rst_n`, `ring_din[0]` to `ring_din[7]`,
       `ring_din_valid`, `ring_dout[0]` to `ring_dout[7]`, `ring_dout_valid`,
       `test_mode`, `scan_en`, `mbist_mode`, `mbist_done`, `mbist_fail`,
       `scan_in[0]` to `scan_in[10]`, then `scan_out[0]` to `scan_out[10]`.
   * - north
     -
     - none

The partition's pins are connected inside the top and are given here for flat
work. They are on Metal3, on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - pins in order, south to north
   * - west
     - `link_rst_n`, `ring_rst_n`, `ring_din[7:0]`, `ring_din_valid`,
       `test_mode`, `scan_en`, `scan_in[1:0]`, `mbist_mode`,
       `lane_data[0]` to `lane_data[79]`, `link_clk`, `ring_clk`,
       `lane_data[80]` to `lane_data[159]`, `restart`, `lmfc_pulse`,
       `release_pulse`, `mf_cycles[3:0]`, `decimation[11:0]`, `sync_n`,
       `lanes_ready`, `fill_min[7:0]`, `fill_max[7:0]`, `ring_dout[7:0]`,
       `ring_dout_valid`, `scan_out[1:0]`, `mbist_done`, `mbist_fail`,
       `link_sync_n`, with each bus from bit 0 upwards
   * - east
     - `smp_data[0]` to `smp_data[63]`, `smp_valid`, `smp_mark`, in the band
       between the SRAM rows

Ports and budgets
-----------------

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. An input budget is the latest (max) and
earliest (min) arrival at the pin after that edge. An output budget is the
time that your logic needs after the pin (max) and the hold that it needs
(min). The budgets in the table hold in `func`, `mbist`, `shift` and
`capture`.

====================================  ===  ==========  ========  ========
port                                  dir  clock       max (ns)  min (ns)
====================================  ===  ==========  ========  ========
`lane_data[639:0]`                    in   `link_clk`  3.0       0.0
`sysref`                              in   `link_clk`  4.1       0.0
`sync_n[3:0]`                         out  `link_clk`  3.0       0.0
`mbist_done`, `mbist_fail`            out  `link_clk`  3.0       0.0
`smp_ready`                           in   `emu_clk`   9.0       0.0
`smp_data[127:0]`, `smp_valid`,       out  `emu_clk`   9.0       0.0
`smp_last`
`ring_din[7:0]`, `ring_din_valid`     in   `ring_clk`  20.0      0.0
`ring_dout[7:0]`, `ring_dout_valid`   out  `ring_clk`  20.0      0.0
====================================  ===  ==========  ========  ========

The scan ports take 40% of their chain clock's period each way, with a minimum
of 0.0 ns, in the constraints and in the sign-off configuration alike. That is
16 ns for every chain in `shift` and `capture`. The chains and their clocks are
listed in section Scan.

Outside `capture` the resets have no budget against a clock. The constraints
bound the wire from each reset pin to 7.5 ns in `func` and `mbist` and to
40 ns in `shift`, and check neither recovery nor removal at the pin. In
`capture` the tester moves a reset pin 4 to 16 ns after a rising clock edge,
and the constraints check recovery and removal from the pin at every
register. `test_mode`, `scan_en` and `mbist_mode` are held constant
in each mode and are not timed at the top. They must change only with the
clocks stopped or under reset.

Every input is driven by `sg13g2_buf_2` and every output is loaded with 20 fF,
in the constraints and in the sign-off configuration alike. Every port meets a
buffer of its own inside the block.

Clocks
------

The three clocks are asynchronous to each other. None of them is divided or
generated inside the block. The root clock gates sit inside, fixed beside the
clock pins, so that a closed root gate stops its whole tree. A chain of
buffers behind the emulator root gate delays the `emu_clk` registers by about
0.8 ns, and one behind each link root gate delays the `link_clk` registers by
about 0.4 ns, so that each crossing SRAM port can be clocked about 0.5 ns ahead
of its registers.

==========  ======================  ==============  =================
clock       period, `func` and      period,         setup uncertainty
            `mbist`                 `shift` and
                                    `capture`
==========  ======================  ==============  =================
`link_clk`  7.5 ns (133.3 MHz)      40 ns           0.25 ns
`emu_clk`   20 ns (50 MHz)          40 ns           0.6 ns
`ring_clk`  40 ns (25 MHz)          40 ns           1.0 ns
==========  ======================  ==============  =================

The hold uncertainty is 0.05 ns on every clock, and cell and net delays are
derated by 5% early and late. Port B of the crossing SRAMs is clocked through a
mux in the SRAM wrapper, which the constraints time as an internal clock that
follows `emu_clk`, or `link_clk` in `mbist`. You supply nothing for it.

Release 1.4 adds bank gates below the root gates. Each stands beside a bank
of registers that loads seldom and stops that bank's leaves while the bank
holds its value. Its enable covers every cycle on which the bank loads, so no
register value changes on any cycle. The top has 34 clock gates in all, root
gates included, and each partition 34. Every gate is `sg13g2_slgcp_1` and is
open in `shift` and `mbist`. A bank gate is also open while the reset of its
own registers is asserted, so those registers see clock edges under reset as
they did without the gate.

The top's clock trees are no longer release 1.0's. The flow builds them
afresh and balances the top's tree against the partition's insertion delay
from the partition's own timing views. At the slow corner the top's registers
see `link_clk` 3.21 to 3.36 ns after its pin, `emu_clk` 2.53 to 2.59 ns and
`ring_clk` 2.08 to 2.09 ns, and the partition's registers see `link_clk` 1.37
to 1.53 ns after the partition's pin and `ring_clk` 0.67 to 0.70 ns (run 040,
late arrivals on the sign-off parasitics). Every clock of both levels spreads
over at most 0.25 ns at the slow corner.

`emu_clk` may stop at any time. The links keep running on `link_clk` and go on
writing the crossing buffers, which hold 128 sets. Once the buffers are full,
the writer drops whole sets and sets OVERFLOW (STATUS bit 0), so the links stay
aligned. When `emu_clk` starts again, the sample port resumes where it stopped
and delivers the sets that were written in order. The emulator side can be
reset while `emu_clk` is stopped, since the clear needs no clock edge.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in each level that uses it.

=============  ==============================  ======================================
reset          minimum length                  clears
=============  ==============================  ======================================
`link_rst_n`   8 `link_clk` cycles             every `link_clk` register of both
                                               levels and both halves of the
                                               crossing-buffer pointers
`emu_rst_n`    4 `emu_clk` cycles while it     every `emu_clk` register, the sample
               runs, 80 ns while it is         port and both halves of the
               stopped                         crossing-buffer pointers
`ring_rst_n`   4 `ring_clk` cycles             the ring nodes and every
                                               configuration register
=============  ==============================  ======================================

The interface specification gives no order for releasing the resets in
functional use, and describes what each reset alone does in its section Clocks,
resets and modes. The ring must be out of reset before you write LINK_ENABLE,
since `ring_rst_n` clears it. `link_rst_n` keeps the configuration, so if it
ends after that write, the enabled links start when it ends. Until each side of
the crossing buffers has seen the other out of reset, the writer drops sets and
`smp_valid` stays 0. The order around memory BIST is given in section Memory
BIST. In `test_mode` each reset pin drives its registers directly.

Start-up
--------

In functional use `test_mode`, `scan_en` and `mbist_mode` are 0.

1. Run the three clocks and hold each reset for at least its minimum length.
2. Write MF_FRAMES, DECIM_LOW, DECIM_HIGH, RELEASE_DELAY, SYSREF_MODE and the
   LANE_SELECT registers over the ring as your converters need. They act only
   from the copy that is taken when a bit of LINK_ENABLE is set.
3. Set the LINK_ENABLE bits of the links you use. The block then drives
   `sync_n`, runs code-group sync and ILAS, and issues the release on an LMFC
   edge, as the interface specification, section Link start-up, gives.
4. Read STATUS. Bit 3 shows the release, and bits 0, 1, 2 and 5 are the sticky
   error flags.

The lane skew, converters included, must stay below half a multiframe, or
ALIGN_ERROR is set at the release. (RELEASE_DELAY + 1) x K/2 + 4 words plus
the lane skew must stay below 255, the depth at which a deskew buffer stops and
sets DESKEW_ERROR. At K = 32 this allows a RELEASE_DELAY of at most 13, or 14
with a lane skew of at most 10 words; at K = 10 any value.

Power grid
----------

The top routes signals on Metal1 to Metal5 and keeps TopMetal1 and TopMetal2
for power. The partitions block Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1, with their supply pins on TopMetal1. Inside the block the SRAMs'
`VDD!` and `VDDARRAY!` pins are joined to VDD and `VSS!` to VSS, so the block
needs one supply pair.

==========  ======================================  ===============================
layer       shapes                                  joins
==========  ======================================  ===============================
Metal1      rails 0.44 um wide along the rows       Metal4 straps through via
                                                    stacks
Metal4      straps 1.6 um wide under every fourth   the rails, through via stacks
            TopMetal1 strap of a net east of the    three cuts wide, and TopMetal1,
            west column, and under two pairs in     through via arrays 10 um long,
            the west column (VSS at 58 and 278 um,  at most 50 um apart
            VDD at 80 and 300 um)
Metal5      straps 2 um wide at 20 um pitch over    the SRAMs' Metal4 pins and
            the top's four SRAMs                    TopMetal1
TopMetal1   straps 20 um wide, a VDD and VSS pair   TopMetal2
            every 44 um, north to south, in the
            columns and strips only
TopMetal2   straps 20 um wide, a pair every 62 um,  the TopMetal1 straps and the
            east to west across the whole die       partitions' TopMetal1 pins
==========  ======================================  ===============================

Most TopMetal1 straps in the west column join only TopMetal2, which keeps the
crossbar's Metal2 and Metal4 tracks free. Because TopMetal2 runs east to west,
the current of the middle partitions reaches the north and south edges only
through the TopMetal1 of the columns and strips.

Your design must feed each rail at six taps on the block's outermost TopMetal2
straps, three on the north edge and three on the south edge. Two taps of each
edge stand above the west column and one above the east column. The sign-off
run takes these twelve points as its supply sources, and the grid stage writes
them to a file that a check holds against the sign-off configuration.

====  =====  =========  ==========================  ==========
net   edge   layer      x (um)                      y (um)
====  =====  =========  ==========================  ==========
VDD   north  TopMetal2  92.40, 267.60, 2140.08      3754.78
VSS   north  TopMetal2  92.40, 267.60, 2140.08      3723.78
VSS   south  TopMetal2  92.40, 267.60, 2140.08      65.78
VDD   south  TopMetal2  92.40, 267.60, 2140.08      34.78
====  =====  =========  ==========================  ==========

IR drop
-------

The static drop must stay at most 2% at 1.25 times full-load power, which is
1.6% at full load. The plan shares that whole 1.6% between the two levels of
the block, 1.3% for the top and 0.3% for a partition, because their drops add.
The block therefore takes the whole 2% budget, and the project sets no share
for your supply network ahead of the taps.

==========  ========  ============================  ======
level       limit     measured at full load         run
==========  ========  ============================  ======
top         1.3%      VDD 1.20% (14.4 mV),          032
                      VSS 0.97% (11.7 mV)
partition   0.3%      VDD 0.09% (1.05 mV),          032
                      VSS 0.07% (0.80 mV)
==========  ========  ============================  ======

Added up on VDD, the block takes 1.29% at full load, which is 1.61% at 1.25
times full load, within the 2% budget. The top's figures are measured from
ideal sources at the twelve taps, and the partition's from ideal sources on
its TopMetal1 supply pins.

Power
-----

The figures below are estimates at the typical corner, from gate-level
activity of the final netlists and the SRAM's Liberty power, with the
parasitics of the sign-off runs of run 046. All but one come from runs
without cell delays and count no glitch power. The full-load figure with
delays comes from the same test with the typical cell and wire delays of the
sign-off parasitics annotated, and counts the glitches that the cells pass.

.. list-table::
   :header-rows: 1
   :widths: 22 38 26 14

   * - figure
     - condition
     - value, run 046
     - limit
   * - full-load power
     - all 16 lanes on scrambled data at D = 16, with the emulator always
       ready
     - 282.14 mW, of which 143.97 mW in standard cells, and 290.62 mW
       with delays and glitches
     -
   * - idle standard-cell share
     - every link disabled, with only the ring and the LMFC counter running
     - 4.2% of the full-load standard-cell power (6.11 mW)
     - at most 15%
   * - one-link share
     - link 0 at full load, the other links and their SRAMs disabled
     - 27.3% of the full-load power (76.98 mW)
     - at most 40%

The bank gates and the held aligner inputs take the standard cells' power at
full load 14.4% below release 1.3's, measured by the same workload run and
power script (run 031 on release 1.3, run 046 on release 1.7). The SRAMs
draw the same. The split below by level and clock
branch was not made again for release 1.4.1, whose partition is release
1.4's: its clock group takes 27.65 mW at full load, and its standard cells
148.66 mW in all.

==================================  ================  ================
full load, typical corner           release 1.3 (mW)  release 1.4 (mW)
==================================  ================  ================
registers (Sequential)              86.38             70.40
logic (Combinational)               53.61             50.36
clock tree (Clock)                  28.20             28.42
standard cells                      168.19            149.18
top's standard cells                58.20             51.65
each partition's standard cells     27.50             24.34 to 24.41
SRAMs                               138.18            138.18
total                               306.37            287.35
idle standard cells                 8.13              5.63
one link, total                     85.17             77.70
==================================  ================  ================

At full load the top's tree has 258 free-running cells (2.54 mW) and 1389
behind a gate (9.53 mW), and its 34 gates take 0.16 mW. The four
partitions' trees have 148 free-running cells (0.51 mW) and 1568 behind a
gate (15.18 mW), and their 136 gates take 0.29 mW (run 036). The top's
balancing buffers stand behind the gates, with the leaves they delay. The free
spare cells draw leakage only.

In the idle case the clock-tree cells ahead of the closed gates keep toggling
and are counted: 184 buffers of `link_clk` in the top (2.27 mW), 21 of
`emu_clk` ahead of its gate (0.07 mW) and 201 buffers of `ring_clk`, which has
no gate, 53 in the top and 148 in the partitions (0.71 mW), all from run 036.
Behind the closed gates no tree cell toggles.

Memory BIST
-----------

Each level has one controller for its own four SRAMs, run at speed on
`link_clk`. Each runs March SS on port A and then on port B with the
backgrounds 00000000, 55555555, 33333333, 0F0F0F0F, 00FF00FF and 0000FFFF and
their complements. In `mbist` port B of the crossing SRAMs runs on `link_clk`.

1. Hold `link_rst_n` and `emu_rst_n` asserted and set `mbist_mode` to 1, with
   `test_mode` and `scan_en` at 0.
2. Release `link_rst_n` with `link_clk` at 7.5 ns. Each level synchronizes
   `mbist_mode` to `link_clk` and starts its test.
3. Wait for `mbist_done` and then read `mbist_fail`. To find the failing SRAM,
   release `ring_rst_n` and read BIST_STATE of each node over the ring.
4. Assert `link_rst_n` and `emu_rst_n` again, set `mbist_mode` to 0 and release
   the resets before functional use.

`mbist_mode` must never change outside both resets.

=====================  =====================================================
pin or register        content
=====================  =====================================================
`mbist_done`           1 once every controller of both levels has finished,
                       until `link_rst_n` is asserted, and 0 in `func`
`mbist_fail`           1 with `mbist_done` if any SRAM failed
BIST_STATE, top        ring hop 0, address 0x23: [0] done, [1] fail, [7:4]
                       fail of crossing buffer k
BIST_STATE, partition  ring hop k + 1, address 0x07: [0] done, [1] fail,
                       [7:4] fail of the deskew buffer of lane l
=====================  =====================================================

Six backgrounds on two ports at 22 operations an address over 256 addresses
take 67,584 `link_clk` cycles, about 507 us. On release 1.4's final netlists
the BIST check counted 67,597 `link_clk` cycles (run 032) from the end of
`link_rst_n` to `mbist_done`. The check accepts 67,584 to 67,648 cycles, with
every SRAM passing on both ports.

Scan
----

Scan has one chain family a clock domain, so no chain crosses clocks and no
lockup latch is needed. Release 1.4 stitches the chains of both levels afresh
in the flow, so their order differs from release 1.3's. Take the chain order
for your patterns from the 1.4 final netlists. The free spare flip-flops are
on no chain (section Spare cells).

1. Stop the clocks, or hold the block in reset, and set `test_mode` and
   `scan_en` to 1 with `mbist_mode` at 0.
2. Run every clock pin at 25 MHz (40 ns) to shift. Every clock gate is open in
   `shift`.
3. Keep the reset pins deasserted while you shift, because in `test_mode` they
   reach every register directly. The constraints assume that the tester moves
   them only between shift cycles.
4. To capture, set `scan_en` to 0 with `test_mode` still 1 and `mbist_mode`
   0, and pulse one clock pin at 25 MHz. Never pulse two clocks in one capture
   cycle, since the paths between clocks are not timed for it. Change the
   inputs, the reset pins included, 4 to 16 ns after a rising clock edge. A
   reset pin may be pulsed as a test reset across capture cycles.
   The SHADDOCK-JRX plan, section Scan capture, gives what is timed.

======  ======================================  ==========  ===========  =====
chain   ports                                   clock       registers    flops
======  ======================================  ==========  ===========  =====
0       `scan_in[0]`, `scan_out[0]`             `link_clk`  top          2372
1       `scan_in[1]`, `scan_out[1]`             `emu_clk`   top          906
2       `scan_in[2]`, `scan_out[2]`             `ring_clk`  top          194
3 + 2k  `scan_in[3+2k]`, `scan_out[3+2k]`       `link_clk`  partition k  2210
4 + 2k  `scan_in[4+2k]`, `scan_out[4+2k]`       `ring_clk`  partition k  204
======  ======================================  ==========  ===========  =====

The lengths are those of run 032, whose scan check shifted a random stream
through each of the 11 chains of the final netlists and found 13,128 of the
13,376 flops of both levels on a chain. The other 248 are the free spare
flip-flops, 44 in each partition and 72 in the top, which the check lists by
name.

Spare cells
-----------

Each level carries groups of spare cells for a later metal-only change. A
group holds two `sg13g2_sdfrbpq_1` flip-flops, two `sg13g2_nand2_1`, one each
of `sg13g2_nor2_1`, `sg13g2_and2_1`, `sg13g2_or2_1`, `sg13g2_xor2_1`,
`sg13g2_mux2_1` and `sg13g2_a21o_1`, two `sg13g2_inv_1`, one `sg13g2_buf_2` and
one `sg13g2_tiehi`, and four `sg13g2_tielo` cells that tie the group's 31
inputs low, eight at most to a tie cell. The SHADDOCK-JRX plan, section Spare
cells, gives the reasons for the mix, the count and the places.

===========  ======  ===========  ======  ====  ==========  =======================
level        groups  spare cells  in use  free  tie cells   bound to the nearest
                                                            free spare of each kind
===========  ======  ===========  ======  ====  ==========  =======================
`jrx_link`   22      308          0       308   88          250 um, Manhattan
`jrx_top`    36      504          0       504   144         400 um, Manhattan
===========  ======  ===========  ======  ====  ==========  =======================

The cells are named `spare_GG_KIND_I` (for example `spare_07_mux2_0`), their
tie cells `spare_GG_tielo_I` and the tie nets `spare_GG_lo_I`. In the flat
netlist the partition's spares sit under `u_link0` to `u_link3`. Every input
of a spare cell is on a tie net, and no output is connected. The flip-flops'
CLK, RESET_B, D, SCD and SCE are tied low, so they stay cleared, take no clock
power and are on no scan chain. The group's `sg13g2_tiehi` drives nothing and
gives a change a constant one.

To use a spare, cut its inputs from the tie net and join them to the new
nets, and join its output to its loads, on Metal1 to Metal5 and the vias
between them. Leave the grid (Metal5 straps over the SRAMs, TopMetal1 and
TopMetal2) and the partition's pins as they are. A flip-flop in use takes its
clock from the nearest leaf of its clock's tree, its reset from the functional
reset or the group's `sg13g2_tiehi`, and joins a scan chain through SCD and
SCE. After such a change, run the scan check again, which lists every free
spare flip-flop by name as off the chains.

In release 1.4 every spare of both levels is free. The flow places the groups
of each level, the top's 36 from the top's own flow, and the free spares reach
every logic cell within the bounds above (at most 224.5 um in the partition
and 345.4 um in the top, on the layouts of run 032). A group holds two
flip-flops, two NAND2 and two inverters, so a change that takes at most one of
each from a group keeps that reach. Taking a group's only cell of a kind, such
as its AND2, can leave logic farther than the bound from the next free one of
that kind.

The spare cells are in the final netlists, the DEF files and the GDS files.
The LEF and timing views show nothing of them, since they touch no pin and no
timed path. They draw leakage only, about 3.1 nW a group at the typical
corner.

.. BEGIN spare cell table, generated by scripts/signoff/spares.py

The spare cell check generates the tables below from build/jrx_link/final.def and build/jrx_top/final.def. Each group's place is the centre of its cells, and its count includes its tie cells. The last column names the cells that a metal-only change has put to use, and the rest of each group is free.

.. table:: Spare cell groups of jrx_link

   ========  ========  ========  =====  ==============================
   Group       x (um)    y (um)  Cells  In use
   ========  ========  ========  =====  ==============================
   spare_00     138.1      88.8     18  -
   spare_01     129.3     258.1     18  -
   spare_02     139.1     426.3     18  -
   spare_03     138.1     591.6     18  -
   spare_04     351.0     248.0     18  -
   spare_05     510.1     245.3     18  -
   spare_06     668.5     246.1     18  -
   spare_07     834.3     245.1     18  -
   spare_08     988.6     248.6     18  -
   spare_09    1145.9     247.2     18  -
   spare_10    1307.3     247.2     18  -
   spare_11    1466.0     246.8     18  -
   spare_12    1626.6     246.7     18  -
   spare_13     351.6     433.9     18  -
   spare_14     508.5     434.5     18  -
   spare_15     667.9     432.6     18  -
   spare_16     831.2     433.9     18  -
   spare_17     985.8     434.9     18  -
   spare_18    1147.4     435.5     18  -
   spare_19    1306.7     433.9     18  -
   spare_20    1466.3     434.3     18  -
   spare_21    1626.6     433.6     18  -
   ========  ========  ========  =====  ==============================

.. table:: Spare cell groups of jrx_top

   ========  ========  ========  =====  ==============================
   Group       x (um)    y (um)  Cells  In use
   ========  ========  ========  =====  ==============================
   spare_00     176.7     227.6     18  -
   spare_01     177.8     510.7     18  -
   spare_02     176.3     791.9     18  -
   spare_03     176.1    1074.6     18  -
   spare_04     175.5    1357.6     18  -
   spare_05     176.8    1638.4     18  -
   spare_06     177.9    1924.2     18  -
   spare_07     177.8    2203.5     18  -
   spare_08     174.4    2490.6     18  -
   spare_09     176.0    2770.5     18  -
   spare_10    2144.9     350.9     18  -
   spare_11    2145.0     874.2     18  -
   spare_12    2144.5    1401.3     18  -
   spare_13    2145.0    1931.8     18  -
   spare_14    2144.9    2455.7     18  -
   spare_15    2144.7    2982.4     18  -
   spare_16    2144.7    3512.5     18  -
   spare_17     213.1    2933.5     18  -
   spare_18     627.2    2933.1     18  -
   spare_19    1041.5    2932.4     18  -
   spare_20    1453.5    2933.1     18  -
   spare_21    1868.0    2933.7     18  -
   spare_22     213.0    3233.0     18  -
   spare_23     627.2    3233.0     18  -
   spare_24    1041.2    3233.0     18  -
   spare_25    1455.8    3233.6     18  -
   spare_26    1869.5    3231.7     18  -
   spare_27     213.0    3495.4     18  -
   spare_28     627.2    3495.4     18  -
   spare_29    1040.8    3495.4     18  -
   spare_30    1454.8    3493.1     18  -
   spare_31    1868.3    3495.5     18  -
   spare_32     282.9      40.3     18  -
   spare_33     836.1      39.9     18  -
   spare_34    1387.9      42.8     18  -
   spare_35    1940.0      42.8     18  -
   ========  ========  ========  =====  ==============================

.. END spare cell table

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - check
     - result
     - run
   * - sign-off command, `make signoff` from a clean checkout of release
       1.7's commit
     - `SIGNOFF PASS` at both levels, and every project script passes.
       `signoff run --release` passes at both levels.
     - 046
   * - frozen checks
     - partition and top against release 1.3's DEF files, rebuilt by
       `make release-1.3` and checked by sha1: ports, pins, pin order and
       outline kept at both levels, the partition's `link_sync_n` excepted
     - 046
   * - spare cell check
     - every spare free and tied, no spare output loaded; farthest logic
       cell from a free spare of some kind 226.3 um (partition, bound
       250 um) and 360.7 um (top, bound 400 um)
     - 046
   * - DRC and antenna in the sign-off command
     - no marker and no antenna fault at either level, the top without the
       kit's extra rules, which ran in a configuration of their own and
       found no marker (862 rules).
     - 046
   * - global route of the top
     - no overflow, and one gcell edge one track over its adjusted
       capacity, with free tracks
     - 045
   * - setup WNS, slow corner, `func` and `mbist`
     - partition +1.527 ns, top +0.655 ns, and flat across the hierarchy
       +0.653 ns in `func` and `mbist`
     - 046
   * - setup WNS, slow corner, `shift` and `capture`
     - partition +2.418 ns (`shift`) and +20.045 ns (`capture`), top
       +1.089 ns, flat +1.089 ns
     - 046
   * - hold WNS, slow and fast corners, every mode
     - partition +0.150 ns, top +0.130 ns, flat +0.109 ns
     - 046
   * - lane pin to deskew write
     - 8 `link_clk` cycles on every pin bit's path of all 16 lanes,
       counted from the load of the pin word that holds a word's first bit
     - 046
   * - release to crossing-buffer write
     - 9 `link_clk` cycles on all 16 lanes (word 0 at 8)
     - 046
   * - sample set rate at full load
     - 16.672 sets a microsecond
     - 046
   * - control outputs after each reset
     - known, on all 25 control outputs of both levels
     - 046
   * - hand-off views, `make check-handoff`
     - 92 of 92 rows pass, with four modes at three corners at each level.
       Every slack row equals sign-off's, and the top's Liberty arcs lie
       within 18.7 ps of the routed top at 0.3 pF.
     - 046
   * - clock spread at the slow corner, budget 0.25 ns
     - partition `link_clk` 0.116 ns and `ring_clk` 0.019 ns; top
       `link_clk` 0.171 ns, `emu_clk` 0.064 ns and `ring_clk` 0.035 ns
     - 046
   * - SRAM clock lead over the registers of the port's clock
     - crossing SRAMs 0.486 to 0.500 ns at port A, and at port B 0.484 to
       0.499 ns in `func` and 0.482 to 0.501 ns in `mbist` (run 045); deskew
       SRAMs 0.463 to 0.515 ns (run 043, the partition's layout); the flow's
       extraction
     - 045, 043
   * - synchronizer stages, largest distance, limit 20 um
     - partition 9.54 um, top 9.78 um
     - 046
   * - hold cells ahead of the SRAM inputs
     - partition 371, top 418
     - 046
   * - utilization, routed
     - partition 64.8%, top 66.1%
     - 046
   * - port buffers, largest distance from the pin, limit 16 um
     - partition 12.30 um, top 13.44 um; every signal port has its own
       buffer
     - 046

The flat figures come from the project's own timing of both final netlists
with the sign-off parasitics.

Known limitations
-----------------

Release 1.7 meets release 1.4's targets, which the SHADDOCK-JRX plan gives
in section Power recovery of release 1.4: 143.97 mW in the standard cells at
full load against at most 151.4 mW, and setup and hold slack of at least
+0.653 ns and +0.109 ns in every mode, at each level and in the flat timing,
against +0.15 ns and +0.10 ns (run 046). The runs leave these points open
or unchecked.

- The flow's placement seeds were not swept.
- The partition keeps the outline fixed at RTL freeze for 54% starting
  utilization of the release 1.0 netlist. Release 1.7's routed partition fills
  64.8% of its core (run 046).
- The whole partition and the whole top were not proved equivalent to
  release 1.6 or an earlier release. Release 1.4's proofs of each changed
  module against its release 1.3 form, some only from reset (run 032), were
  not run again, so the changes of releases 1.5, 1.6 and 1.7 have no
  equivalence proof.
- The top's sign-off times every mode with the partition's `func` timing
  views, since its configuration takes one view a corner. The partition's
  other modes are timed at the top by the flat timing of the sign-off
  scripts, as section Hand-off views describes, and the partition's
  `capture` views, with the reset pins' recovery and removal arcs, are read
  by the hand-off views of the top (run 035).
- Capture's removal margins, 3.2 ns and more, rest on the tester moving no
  input earlier than 4 ns after a clock edge. With the 0.1 ns floor of the
  partition's other inputs the partition's `u_link_reset` stage 1 would keep
  only +0.024 ns at the slow corner, and with 0 ns the top's `u_link_reset`
  and `u_ring_reset` stages would miss removal by about 10 ps at the fast
  corner (run 035, on run 033's layouts).
- The kit's extra DRC rules ran on the top's final GDS in a configuration
  of their own and found no marker (run 046). Density was not checked, since no metal fill is drawn. The stricter
  antenna deck for a hardened block's pins was not run.
- No spare cell has been routed to on release 1.7's layouts, so the reach of
  each spare's pins through the released wires is untested.
- A repair may put a cell between a port and its buffer. The flow fixes it
  where the repair put it, and only the port buffer report bounds that
  distance.
- The flat timing leaves out the gating check of each clock gate whose test
  enable the mode holds at 1 (165 gates in `mbist`, 170 in `shift`), since
  such a gate passes every edge. With the checks in, the flat timing of
  `mbist` read -0.071 ns at the enable of `u_link_control.u_extremes_gate`,
  on state-dependent arcs that the partitions' constants select (run 036).
- A SYNC_LOST synchronizer without reset cannot be seen at the pins, since
  it agrees with the design from the fourth `ring_clk` edge after the ring
  reset, before the top's ring node can answer a read. One with one stage
  fails the testbench's STATUS read sweep.
- The constraints set no limit on clock-pin slew, so no project check judges
  it. The sign-off command holds it to 150 ps.
- The deskew read slack that the plan budgets has not been measured.
- The hand-off views of `mbist`, `shift` and `capture` are made by the
  router from each mode's constraints less their driving cells, while the
  mode constraints are written by OpenROAD. The `func` models' own SDC files
  are written by the router, whose copy of the port budgets' helper takes
  other reference registers than sign-off's at some corners, so the
  reference pins in a model's SDC file (jrx_link_typ.sdc, for one) can
  differ from those in the mode's file (jrx_link_func_typ.sdc). The models'
  arcs do not depend on them.
- March SS has no pause, so data retention faults are not covered, and
  dynamic coupling and neighbourhood pattern-sensitive faults are not
  targeted.
- The gate-level runs behind the BIST, scan, latency and reset checks have no
  cell delays, so they show function and cycle counts only. The idle and
  one-link power figures also rest on runs without delays.
- The stale ILAS fault of release 1.4.1, planted in release 1.7's RTL,
  fails only the write offsets 4 to 6 and the loss offsets 14, 15 and 17 of
  its test (testbench run `+test=relink+sync_lost+stale_ilas`).
- The reset check watches only the control outputs, and the latency check
  measures the release path on one lane map of the testbench (run 009).
- The testbench alone kills 29 of 30 mutants of the partition's RTL and 27
  of 30 of the top's in the release draw, with 19 of 20 control mutants at
  each level, since it gained a one-shot SYSREF case and the SRAM model's
  check of the BIST_EN rule (mutant runs in build/so_top_mut and
  build/so_link_mut; run 032 gave 25 of 30 at the top). The SHADDOCK-JRX
  design review, findings L9 to L13 and L21, argues the survivors by
  reasoning alone.
