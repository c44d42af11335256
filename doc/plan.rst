SHADDOCK-JRX plan
=================

SHADDOCK-JRX is the JESD204B subclass-1 receiver of the converter-to-emulator
chip, built in IHP SG13G2. It takes sixteen 5.333 Gb/s lanes as 40-bit coded
words on the 133.3 MHz `link_clk`, recovers four links from four quad 16-bit
266.7 MSPS converters, aligns them to SYSREF, keeps one sample in D and hands
256-bit sample sets to a hardware emulator on the 50 MHz `emu_clk`. A byte-wide
register ring on the 25 MHz `ring_clk` configures it. The block has two levels.
The top, `jrx_top`, holds the lane crossbar, SYSREF capture, the LMFC counter,
the release logic and the four crossing buffers. It contains four copies of the
hardened link partition `jrx_link` (`u_link0` in the south to `u_link3` in the
north), each of which decodes, aligns, deskews, demaps and decimates one link
of four lanes.

What you see at the ports and in the registers of both levels is given in the
SHADDOCK-JRX interface specification. This plan gives the structure behind it,
the floorplan, the clocks and the budgets, and does not repeat the interface
specification's tables.

Data flow
---------

Each link cycle carries four octets a lane, which is two frames, so a link
writes 16 octets a cycle and yields two samples of each converter. The lane
path runs from the pins through the top's crossbar into a partition, where the
word is aligned, decoded and descrambled and then written into that lane's
deskew SRAM. After the release the partition reads all four deskew SRAMs in
the same cycle, demaps the frames into four converter streams, keeps one
sample in D and marks the kept sample that follows each LMFC boundary. The top
writes the kept sets of all four links into the crossing buffers at one shared
address, and the emulator side reads them out as two 128-bit beats a set.

Link k's logical lanes may take any physical lane in a window of R lanes
(parameter `LANE_REACH`) around its own four, as the SHADDOCK-JRX interface
specification, section Top registers, gives. SYSREF is sampled by one register
beside its pin and edge-detected, and the chosen edge sets the phase of the
LMFC counter, as in section SYSREF and LMFC of that specification.

Both latencies are fixed by the SHADDOCK-JRX interface specification, section
Latency, and no stage is spare. Every lane passes the same stages whatever the
crossbar selects.

Lane pin to deskew write:

=====  =====  ================================================================
edge   level  register that loads at this edge
=====  =====  ================================================================
1      top    lane input register beside the west pins, gated per physical
              lane; it loads the pin word that holds the word's first bit
2      top    crossbar output register beside the partition's west edge,
              after the R:1 mux
3      link   partition input register
4      link   history register, the previous word (40 bits), which forms the
              older half of the aligner's 80-bit window beside the partition
              input register
5      link   aligner output, 40 bits taken from the window at the lane's bit
              offset and octet phase
6      link   8b/10b decoder output, with disparity and table errors
7      link   code-group sync and ILAS state, character replacement and
              descrambler output
8      link   deskew SRAM port A latches the word
=====  =====  ================================================================

Release to crossing-buffer write:

=====  =====  ================================================================
edge   level  register that loads at this edge
=====  =====  ================================================================
0      top    release register, one for each partition
1      link   partition release register, which fans out to the four lane
              readers
2      link   deskew SRAM port B latches the read address
3      link   read data register, loaded straight from the SRAM pins
4      link   demapping into four converter streams
5      link   decimator and LMFC mark
6      link   partition output register
7      top    sample-bus register beside the crossing SRAMs
8      top    crossing SRAM latches word 0, the high octets of the link's
              four converters
9      top    crossing SRAM latches word 1, the low octets
=====  =====  ================================================================

The crossing-buffer words are sliced by octet and not by converter. A split by
converter would complete two lanes of each link at edge 8 and the other two at
edge 9, which breaks the rule that the latency is equal on all 16 lanes. With
octet slices every converter's sample is complete at edge 9.

The release and the LMFC pulse travel from the top to each partition through
one top register and one partition register of equal depth, so all 16 deskew
readers start on the same edge.

Link start-up
-------------

You start the links by setting bits of LINK_ENABLE. The sequence (restart,
code-group sync, combined SYNC~, ILAS checks, release) is defined in the
SHADDOCK-JRX interface specification, section Link start-up. The decisions
behind it are these.

- SYNC~ is combined over the enabled links. Every enabled `sync_n` stays
  asserted until all enabled links have code-group sync, and all are then
  deasserted from one top register on one LMFC edge. Converters that reach
  code-group sync in different multiframes therefore still start ILAS on the
  same multiframe.
- A restart drives the `restart` input of every enabled partition for 8
  `link_clk` cycles with the partition's clock running. It clears code-group
  sync, octet phase, ILAS state, `lanes_ready`, the deskew pointers, the
  decimator and the sticky status bits. The link root gate is held open for
  those cycles, because a clear behind a closed gate sees no edge. SYNC~ stays
  asserted until every enabled link has reacquired code-group sync and for at
  least one multiframe (two LMFC edges after the restart), so a resync request
  always lasts longer than the five frames and nine octets that JESD204B
  requires.
- The octet phase is taken from the K28.0 that opens ILAS and applied in the
  aligner over the 80-bit window. Without it a sample's two octets could fall
  into different words.
- Deskew storage starts at the first word of user data after ILAS, at address
  0, and `lanes_ready` of a partition means that all four of its lanes have
  stored that word. ILAS octets are never written into the deskew SRAMs, so
  they never reach the emulator.
- At the release the top compares `fill_min` and `fill_max` of every enabled
  partition. It keeps the enables that the release takes and masks the fills
  with them, so a disable in the six cycles that gather the fills leaves the
  comparison as it was at the release. Fills that differ by half a multiframe
  or more set ALIGN_ERROR. A
  link one multiframe late differs by exactly one multiframe and is caught.
  You must keep the lane skew, converters included, below half a multiframe.
- Loss of code-group sync on an enabled link once SYNC~ is deasserted, or the
  enabling of any link, restarts every enabled link and flushes the crossing
  buffers, so no link can run with a decimation phase or a buffer position of
  its own.

The deskew SRAM holds 256 words, and the fill of the earliest lane at the
release grows with RELEASE_DELAY. `lanes_ready` reaches the release logic two
edges after the last lane's first write, the release comes at most
(RELEASE_DELAY + 1) x K/2 edges after that, and the fill at the release counts
that first write and every write up to edge 1 of the release path. So you must
keep (RELEASE_DELAY + 1) x K/2 + 4 words plus the lane skew below 255. At
K = 32 this allows a RELEASE_DELAY of at most 13, or 14 with a lane skew of at
most 10 words; at K = 10 any value.

Decimator and marks
~~~~~~~~~~~~~~~~~~~

The decimator drops samples (no filter) and restarts its phase at the
release, so every converter keeps sample 0 of its user data and then every
D-th sample. The marking rule is given in the SHADDOCK-JRX interface
specification, section Sample path. Because the marks come from the shared
LMFC pulse and the common release, the marks of the enabled links coincide
whenever the links are aligned. The top starts writing at the first marked set
after the release and flags a set whose marks differ with MARK_ERROR. At D = 16
one set is kept every eight link cycles, and it is written in two of them.

Crossing buffers
~~~~~~~~~~~~~~~~

There is one crossing SRAM a link, each 256 words of 32 bits, which is 128
sets of two words. One write pointer serves all four buffers, so a set of
every link lands at the same address in the same cycle. The write and read
pointers count sets, cross the clock boundary in Gray code through two-stage
synchronizers, and give full and empty in their own domains. When the buffers
are full the writer drops whole sets and sets OVERFLOW.

The emulator side reads one word from every buffer a cycle into a 256-bit
staging register and sends each set as two beats through a skid register at
the port. A set takes two `emu_clk` cycles, so the reader can deliver
25 million sets a second against the 16.67 million that D = 16 produces, a
margin of 1.5.

The pointers form one reset unit, which joins `link_rst_n`, `emu_rst_n` and
the flush of a restart, and releases each half through a synchronizer of its
own domain. The writer and the reader are cleared by that reset only in step
with their own clocks, through a second two-stage synchronizer, because they
feed registers that only their own side's reset clears: the writer feeds
OVERFLOW and MARK_ERROR, the reader the staging register and the emulator
clock gate. The writer's half is then cleared at the third `link_clk` edge
after the joined reset falls, and the reader's at the third `emu_clk` edge,
so a set is loaded into the staging register whole or not at all, and up to
two sets that the reader has read by then, the last loaded at that edge, may
still follow. Each half's synchronized copies of the other half's pointer and
flags (`jrx_sync_clear`) are cleared with it. With `emu_clk` gated or stopped
the reader sees only the last two edges of its clear, and a copy kept from
before the reset would let it read addresses that the writer has not written
since. The emulator clock gate opens one edge after the clear starts and
stays open while the reader is cleared. Only the reader's read pointer and
alive flag, which leave the reader, are cleared at once, so that the writer
sees the reset with `emu_clk` stopped. `emu_rst_n` also clears the reader and
the port asynchronously with the rest of the emulator side. Until each side
has seen the other out of reset, the writer drops sets and `smp_valid` stays
0. The reader's alive flag rises at the sixth `emu_clk` edge after the reset
ends, and the writer takes sets again within three `link_clk` cycles of it.
The staging and port registers are reset only by
`emu_rst_n`. A set that is already loaded there is finished beat by beat as
`smp_ready` allows, so a link reset or a flush never cuts a set in half at the
port.

When you disable a link, port A of its crossing SRAM is disabled with the
link, but port B keeps reading until every set written before the disable has
been read. The link's converters then read as zero. A buffer is never stopped
while it still holds sets.

Clocks and modes
----------------

The three clocks and their periods are given in the SHADDOCK-JRX interface
specification, section Clocks, resets and modes. No clock is divided or
generated. All clock gates are `sg13g2_slgcp_1` behind the wrapper
`jrx_clock_gate`, with the test enable driven by `scan_en` or `mbist_mode`,
so every gate is open in `shift` and `mbist` whatever the ring registers
hold.

================================  ===========================================
gate                              open while
================================  ===========================================
link root gate, one a link, in    the link is enabled, or its restart or
the top beside the `link_clk`     disable clear is running; it feeds the
root                              partition's `link_clk` pin and the top's
                                  registers of that link
lane input gate, one a physical   some enabled link selects the lane
lane
emulator root gate                any link is enabled, the buffers hold a
                                  set, or the port holds a beat
bank gates, from release 1.4      the bank loads, as section Power recovery of
                                  release 1.4 lists
================================  ===========================================

The emulator root gate never closes on a beat with `smp_valid` high, because
the emulator would take the same beat on every edge. The LMFC counter, SYSREF
capture, the release logic and the ring stay on the ungated trunk. Every gate
sits beside its root ahead of any tree buffer, to avoid toggling buffers in a
disabled tree, which would count against the idle power figure. The gates are
fixed there before the trees are built, because the tree builder otherwise
moves each gate towards its registers and leaves a buffered trunk ahead of it.

Each crossing SRAM port is clocked about 0.5 ns ahead of the mean register
arrival of the clock that drives its inputs, from a feed that leaves the tree
ahead of the registers. Two delays stand in the way. The SRAM farthest from
the link root gates lies over 3 mm from them, and port B's feed passes the
wrapper's clock mux and its own buffer, which together take as long as the
emulator's whole tree. So a chain of buffers stands behind each root gate,
about 0.4 ns behind each link root gate and 0.8 ns behind the emulator root
gate. The feeds leave ahead of the chains, and the tree builder balances the
ungated registers against the delayed ones.

Because no pipeline stage is spare, the top's tree is balanced against each
partition's clock insertion delay, taken from the partition's timing views.
The top's registers that talk to a partition (crossbar output, release and
LMFC registers, sample-bus registers) are clocked at the partition's own
insertion delay, and no pipeline register is added to absorb the difference.

From release 1.2 on, the partition is built again by the flow while the top
keeps release 1.0's layout and tree. The rebuilt partition's insertion delay,
as its timing views give it (`max_clock_tree_path` and `min_clock_tree_path`
of each clock pin), must then stay within 0.12 ns of release 1.0's at every
corner, both views made the same way from each release's layout. The
tolerance comes from the top's paths across the partition pins, timed with
release 1.0's views on the top's layout (`make boundary-slack`). A later
partition clock costs hold on the paths into the partition and setup on the
paths out of it, and an earlier one the reverse.

==========  ======  ===============  ===============  ===============  ===============
clock       corner  setup into       hold into        setup out of     hold out of
==========  ======  ===============  ===============  ===============  ===============
`link_clk`  slow    2.149 ns         0.702 ns         1.653 ns         1.960 ns
`link_clk`  fast    3.628 ns         0.251 ns         3.257 ns         0.702 ns
`ring_clk`  slow    5.977 ns         1.402 ns         11.518 ns        1.402 ns
`ring_clk`  fast    6.843 ns         0.487 ns         16.465 ns        0.487 ns
==========  ======  ===============  ===============  ===============  ===============

The least of these is the hold into the partition at the fast corner,
0.251 ns. Half of it, rounded down, is the tolerance for both clocks, which
leaves the other half for the views' other changes, such as the pins'
capacitance and the output arcs. The top's own worst paths (setup +0.349 ns
and hold +0.131 ns at sign-off) lie inside the top and do not depend on the
partition's clock. Both clock roots of the partition are `sg13g2_buf_8`, as
in release 1.0, so that the clock pins keep their input capacitance.

The four modes (`func`, `mbist`, `shift`, `capture`) are set by the test pins
as the interface specification states. Each mode is timed at the slow corner
(1.08 V, 125 C) for setup and at the slow and fast corners for hold.

Clock tree spread
~~~~~~~~~~~~~~~~~

The spread of a clock is its latest less its earliest late arrival at the
clock pins of its registers, SRAMs and partitions left out, at the slow corner
on the sign-off parasitics. Every clock of both levels must keep its spread
within 0.25 ns. The physical check of the sign-off scripts fails a clock above
it, and a clock with registers that has no budget.

The figure comes from the port budgets of the partition. The lane, strobe and
sample-bus budgets count from the mean register arrival and hold 0.5 ns of
skew between the two levels. The top's registers on those paths are balanced
against the partition's mean, so a register of either level can lie up to its
own level's spread away from it. The two levels share the 0.5 ns equally. The
hold budget agrees. At the fast corner the spread is about 0.4 of the slow
corner's (run 034: 0.061 against 0.116 ns; run 033: 0.191 against 0.470 ns),
so a spread of 0.25 ns costs about 0.10 ns at the fast corner. That fits the
half of the 0.251 ns of hold into the partition that the insertion tolerance
leaves. `ring_clk` and `emu_clk` are held to the same 0.25 ns. Their own
budgets allow more, but their trees of about 200 and 900 registers need no
more.

The tree builder balances the gated branches against the free ones. Whatever
the flow adds to a tree afterwards must therefore move every register alike.
In the partition the SRAM feeds and any delay stage for the SRAM lead hang on
the trunk, the net where the tree first branches, above every clock gate. A
delay stage on the nets below the trunk leaves out a gate that hangs on the
trunk itself (the BIST capture gate, 256 registers) and delays each net by its
own load, which spread the partition's `link_clk` registers over 0.47 ns in
run 033.

At the top the tree builder does not balance the gated branches, the trunk
and the partitions' clock pins against each other: with the root gates' delay
chains and the bank gates of release 1.4 they lay up to 0.4 ns apart, and the
extracted wires spread `link_clk` over 0.57 ns. So the top's flow balances
the leaves itself, a leaf being a net that drives register clock pins. This
is done on the placement's estimates once the SRAM feeds hang on the trees,
against the latest leaf's mean, and again at the routed repair on the
extracted wires, against the 90th percentile of the leaves' means. A
partition's clock pin counts as a leaf at its arrival plus the insertion
delay of the partition's slow view.

An early leaf's own buffer is first given a smaller master, which slows the
leaf with no new cell. A leaf that stays early then gets buffers. At the tree
stage they stand between its net and its pins, one a round, each with the
master from `sg13g2_buf_2` to `sg13g2_buf_16` that brings the leaf nearest
the target. At the routed repair they stand ahead of the leaf's own buffer,
beside it, so that the leaf's wire keeps its extracted load and driver and the
timer reads each new buffer's delay as it will be. No master may leave more
than 0.15 ns of slew at the registers, about half again the tree builder's
own. Release 1.4 used `sg13g2_buf_4` alone, 712 of them, and put the routed
repair's chains at the pins. A lone `sg13g2_buf_4` on a long leaf that an
`sg13g2_buf_16` had driven added up to 0.26 ns, and the chains at the pins,
whose new wires the timer could not see, overshot by up to 0.19 ns (run 038).
Release 1.4.1 resized 408 leaf buffers and added 522 buffers, 212 of them
`sg13g2_buf_2`. The clock group takes 27.65 mW at full load against release
1.4's 28.42 mW, and `link_clk` spreads over 0.149 ns against 0.159 ns
(run 040).

Hold cells at the crossing SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port A of each crossing SRAM takes its data from the writer's sample
registers, which release 1.4 put behind a bank gate. On the unbalanced tree of
run 033 those registers were the earliest of `link_clk` (3.13 to 3.37 ns at
the slow corner, against a mean of 3.25 ns), while each feed aims its SRAM
0.5 ns ahead of the mean. The lead over the earliest sample register fell
from 0.15 to 0.19 ns in release 1.3 to 0.10 to 0.15 ns at the fast corner,
where the SRAM's hold of about 0.37 ns binds, and hold repair put 367 cells
ahead of the SRAM inputs against release 1.3's 264, most at port A of
buffers 0 and 1. The cause is the clock, so the balanced tree removes it:
the sample registers now lie with the rest of `link_clk`, and run 036 left
199 hold cells there. Because the leaves were balanced after the feeds hung,
the mean that the feeds aimed at moved later, and port A led by 0.76 to
0.89 ns in release 1.4 (run 036).

From release 1.4.1 each feed ends in two trim buffers and its own buffer.
Once the leaves are balanced, the tree stage on the placement's estimates,
and the routed repair again on the extracted wires, give these three cells
the combination of masters that brings the port's lead nearest its aim:
`sg13g2_buf_1` to `sg13g2_buf_4` or `sg13g2_dlygate4sd1_1` to
`sg13g2_dlygate4sd3_1` for a trim buffer, and `sg13g2_buf_2` to
`sg13g2_buf_8` for the feed's buffer. This changes no net of the trees, so
the balance stays. The tree stage aims at 0.55 ns, since the routed wires
took 0.05 to 0.1 ns of the lead, and the routed repair at 0.5 ns. Moving the
feed itself to another net of the tree, as the tree stage does before the
balancing, had moved the loads of balanced leaves and spread `link_clk` over
0.45 ns (run 038, trial a). A single trim buffer left steps of up to 0.2 ns
between its masters and a lead 0.13 ns short (trial c). Release 1.4.1's
leads are 0.483 to 0.519 ns at every port and mode. The smaller lead at
port A, where the SRAM's hold binds at the fast corner, put 363 hold cells
(3469 um2) ahead of the SRAM inputs, against 199 in release 1.4, and the
worst SRAM read in `mbist` keeps +0.603 ns of setup (run 040).

Deskew SRAM clock
~~~~~~~~~~~~~~~~~

Each deskew SRAM is clocked 0.5 ns ahead of the mean register arrival of
`link_clk` at the slow corner, within 0.05 ns, from a trim cell on the trunk
and a buffer beside its clock pins. The flow picks the masters of both cells
for the lead at the clock tree, again after each repair and on the extracted
wires of the routed repair. The lead L follows from the slow-corner Liberty of
`RM_IHPSG13_2P_256x32_c2_bm_bist`.

- Read. B_DOUT follows B_CLK by 5.25 to 5.43 ns over the layout's clock slews
  and loads, 5.59 ns with the 5% derate. With the read data register's setup
  of 0.32 ns and 0.25 ns of uncertainty, 1.34 + L ns of slack remain, less the
  register's own offset from the mean. A lead of 0.5 ns leaves 1.84 ns, above
  the 1.6 ns that the flow's repair aims at.
- Write. A_DIN, A_BM and both ADDR buses have negative setup, and the enables
  need 0.31 to 0.97 ns. The enables' paths, the longest, kept 3.1 to 3.4 ns
  at leads of 0.5 and 0.87 ns, so the write side sets no bound below 2 ns.
- Hold. A_DIN and A_ADDR need 0.85 to 1.07 ns of hold at clock slews up to
  0.11 ns, the enables about 0.4 ns, and at the fast corner about 0.4 and
  0.2 ns. Each nanosecond of lead takes as much of it, and delay cells pad the
  rest.
- Reach. The trunk gives the SRAMs a lead of 0.53 to 0.62 ns with the fastest
  feed and no delay on the registers. More lead needs a delay stage of about
  0.42 ns for all 2,210 registers, which raises the partition's insertion
  delay and makes the top's tree add the same delay on its side.

So 0.5 ns stands. It is the largest round lead within the trunk's reach,
which keeps the partition's insertion delay down, and it leaves the read path
1.8 ns. The price is hold padding: 351 cells (4077 um2) ahead of the four
SRAMs' inputs in run 034, against 191 at run 033's lead of 0.87 ns.

Synchronizers
~~~~~~~~~~~~~

The stages of every synchronizer (`jrx_sync`, `jrx_reset_sync`) are placed
together at both levels, each later stage at most 20 um from the one before
it, centre to centre and Manhattan. A flip-flop is 16.8 um wide and a row is
3.78 um high, so 20 um holds a stage beside its partner in the same row or a
row or two above or below it. The wire between the stages then takes nothing
worth counting from the first stage's settling time and runs beside no other
net for long. The flow moves each later stage into the row next to its
earlier one after global placement and before each legalization, and the
synchronizer distance report fails above the limit.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in each level that uses it. What each reset alone does and its
minimum length are given in the SHADDOCK-JRX interface specification, section
Clocks, resets and modes. The clear itself needs no clock edge, so it reaches
registers behind closed gates and the emulator side with `emu_clk` stopped.
The crossing-buffer writer and reader are the exception: they are cleared
in step with their own clocks, as the crossing buffers' paragraph on the
pointer reset gives.
The lengths are set by what must settle before the reset ends.

=============  ===============================================================
reset          reason for its minimum length
=============  ===============================================================
`link_rst_n`   8 `link_clk` cycles, the same as a restart, which is the clear
               the link state is designed for. It covers the two-stage reset
               synchronizers of both levels and the 8-stage lane pipeline.
               Configuration registers are not cleared, and the links that
               LINK_ENABLE names restart with the 8-cycle restart after the
               reset ends. A partition's `restart` pin stays high 9 cycles,
               from the restart's first edge.
`emu_rst_n`    4 `emu_clk` cycles cover the two-stage synchronizers of the
               emulator side, the staging register and the skid register.
               With `emu_clk` stopped nothing can be counted, so the length is
               80 ns, four periods of the 50 MHz clock and more than ten
               `link_clk` cycles. That lets the link side see the pointer reset
               unit in reset through its own synchronizer before the emulator
               half is released.
`ring_rst_n`   4 `ring_clk` cycles cover the two-stage synchronizers of both
               levels and the three `ring_clk` cycles in which link-domain
               status reaches the registers, so the first read after the
               reset already shows the links disabled. The copy of
               LINK_ENABLE into the link domain takes about three `link_clk`
               cycles, less than one `ring_clk` cycle.
=============  ===============================================================

In `test_mode` each reset pin drives its registers directly, so the scan
patterns control every reset.

Scan
----

Scan uses one chain family a clock domain, so no chain crosses clocks and no
lockup latch is needed. The chains are numbered as in the SHADDOCK-JRX
interface specification, section Ports of jrx_top. No chain ends on the first
stage of a synchronizer, because that stage must drive only the second stage
for the crossing check to accept the synchronizer. `scan_en` is buffered as a
tree from its south pin and is timed at the 25 MHz shift clock. The
partitions' chains run through their west pins, and the top's chains stay in
the columns and strips.

Every scan port has a budget of 40% of its chain clock's period each way,
with a minimum of 0 ns at the top and 0.1 ns at the partition. The
constraints and the sign-off configuration state the same budget. The ports
are timed in every mode at the period that the chain clock has there, so the
share is that of the lane pins, 3.0 ns of 7.5 ns. A `link_clk` chain then
keeps 7.5 - 3.0 - 0.25 = 4.25 ns inside the block in `func`. In `shift` and
`capture` the budget is 16 ns of the 40 ns cycle, which covers the tester's
input change at most 16 ns after a clock edge (section Scan capture). The
partition's scan pins are wired straight to the top's, so the partition takes
the same share, and the top times the wire between them with the partition's
timing view. The 0.1 ns minimum at the partition is the shortest delay of that
wire, as for the partition's other inputs.

Scan capture
------------

A capture cycle holds `test_mode` at 1 and `scan_en` and `mbist_mode` at 0,
with every clock pin at 25 MHz (40 ns) as in shift. The clock gates follow
their own enables, and each reset synchronizer passes its reset pin straight
to its registers, so the tester controls every asynchronous reset. The
tester drives a capture cycle as follows.

- It pulses one clock in a capture cycle, `link_clk`, `emu_clk` or
  `ring_clk`, and never two. All clocks pulse together only in shift.
- It changes its inputs, the reset pins included, 4 ns at the earliest and
  16 ns at the latest after a clock's rising edge, and never closer to the
  next edge.
- It holds the reset pins deasserted in most patterns. A pattern that tests a
  reset pulses that pin as a test reset. It asserts the pin in one capture
  cycle and deasserts it in a later one.

The constraints of `capture` time exactly this. Paths inside a clock domain
are timed at 40 ns for setup and hold, and the clock gates' enables for
gating. A path between two clocks is never launched and captured in one
cycle, so the crossings keep the bounds that they have in `func`, with no
hold check. Each reset pin is timed against every clock whose registers it
reaches, with an input delay of 4 to 16 ns, and the timer checks recovery
and removal at every register that the bypass reaches, the synchronizers' own
stages included.

=============  ===========  ==============================================
reset          clocks       registers reached in `capture`
=============  ===========  ==============================================
`link_rst_n`   `link_clk`,  every `link_clk` register of both levels, and
               `emu_clk`    the `emu_clk` half of the crossing-buffer
                            pointers through the joined pointer reset
`emu_rst_n`    `emu_clk`,   every `emu_clk` register, and the `link_clk`
               `link_clk`   half of the crossing-buffer pointers
`ring_rst_n`   `ring_clk`   every `ring_clk` register of both levels
=============  ===========  ==============================================

The timer also pairs a reset pin's delay against one clock with the registers
of the other. Those pairs are checked as if both clocks pulsed in one cycle,
which the tester never does, so they are pessimistic. In `capture` the flush
is blocked by `test_mode`.

Memory BIST
-----------

All 20 SRAMs are `RM_IHPSG13_2P_256x32_c2_bm_bist` (702.83 x 136.97 um, all
pins on the bottom edge). Each sits behind `jrx_sram_2p`, which ties A_DLY and
B_DLY to 1 and feeds CLK and BIST_CLK of a port from one net, because the
macro switches clocks inside on BIST_EN while its timing views time DOUT from
CLK only.

=======================  =====  =====================  ======================
use                      count  port A                 port B
=======================  =====  =====================  ======================
deskew buffer, one a     16     write, `link_clk`      read, `link_clk`
lane, in `jrx_link`
crossing buffer, one a   4      write, `link_clk`      read, `emu_clk`, or
link, in `jrx_top`                                     `link_clk` in `mbist`
                                                       through a mux in the
                                                       wrapper
=======================  =====  =====================  ======================

Each level has one controller, `jrx_mbist`, for its own four macros, run at
speed on `link_clk` in `mbist` mode. The top's controller is placed in the
north strip beside its macros. The test is March SS on port A and then on port
B, 22N operations a background a port. There are six backgrounds:
00000000, 55555555 (a checkerboard, inverted at odd addresses), 33333333,
0F0F0F0F, 00FF00FF and 0000FFFF. March SS writes each background and its
complement within its elements. Six backgrounds on two ports at 22
operations an address over 256 addresses take 6 x 2 x 22 x 256 = 67,584
cycles.

The backgrounds cover coupling between any two bits of a word. Bits i and j
of a word differ in some bit k of their 5-bit indexes, and background k (with
55555555 as k = 0 and 0000FFFF as k = 4) gives them opposite values, while
the solid background gives them equal values. With complements every pair sees
all four value combinations.

The fault classes follow K. K. Smirnov, *Automation of functional test design
for the technological preparation of integrated-circuit production*
(candidate of sciences dissertation), chapter 1, section 1.1, Analysis of the
causes of failure of modern digital VLSI.

================================  ============================================
fault class                       coverage
================================  ============================================
stuck-at                          covered
transition                        covered
address decoder                   covered, by the ascending and descending
                                  elements
coupling: inversion, idempotent   covered between words and, through the
and state                         backgrounds, between bits of a word
read-destructive and deceptive    covered, by the repeated reads of March SS
read-destructive
write-destructive                 covered, by writing a value a cell already
                                  holds
incorrect read                    covered, because every read is compared
data retention                    not covered, since March SS has no pause
dynamic coupling and              not targeted
neighbourhood pattern-sensitive
================================  ============================================

Incorrect read faults are not named in that section and come from the March SS
fault list itself. The BIST must pass in simulation of the final netlist of
both levels.

The rules for `mbist_mode` keep the macros inside their datasheet limits.

- `mbist_mode` is changed only while `link_rst_n` and `emu_rst_n` are
  asserted, and both are asserted again after a BIST run. This also keeps the
  port-B clock mux from switching between two running clocks.
- Each level synchronizes `mbist_mode` to `link_clk`.
- BIST_EN changes only with MEN low for a cycle before and a cycle after.
- Functional MEN is held low in `mbist`.

Timing budgets
--------------

Every budget below is at the slow corner with the specification's uncertainty
(setup 250 ps on `link_clk`, 600 ps on `emu_clk`, 1 ns on `ring_clk`, hold
50 ps) and 5% OCV. OCV is counted here as 5% of the cycle, which is
conservative for short paths.

=========================  ==================================================
path                       budget
=========================  ==================================================
lane pin to lane input     7.5 - 3.0 input delay - 0.25 = 4.25 ns, less OCV.
register                   The register sits beside its pin. The minimum
                           input delay is 0, so the lane register's insertion
                           delay behind its gate must be covered by hold
                           padding on the pin side.
`sysref` to capture        7.5 - 4.1 - 0.25 = 3.15 ns, to one register beside
register                   the south pin
crossbar                   a 16:1 mux and up to 3.5 mm of wire (lane 0 in the
                           south to link 3 in the north) in 7.5 - 0.25 - 0.375
                           = 6.9 ns, clock-to-output and setup included
partition output to        up to 3.5 mm up the east column in one 7.5 ns
sample-bus register        cycle, the same budget as the crossbar
deskew read                5.3 ns access, 5.57 ns with 5% OCV. The SRAM is
                           clocked about 0.5 ns ahead of its registers, so
                           7.5 + 0.5 - 5.57 - 0.25 = 2.18 ns remain for the read
                           data register's setup, its wire and clock skew.
                           No logic stands ahead of that register, in function
                           or in BIST.
SRAM input hold            1.0 to 1.4 ns at the slow corner, depending on
                           slew. The early SRAM clock takes 0.5 ns of it, and
                           the rest is padded with delay cells on about 2,800
                           macro inputs, which count in the cell budgets.
sample stream              9 ns each way on 20 ns, so 20 - 9 - 0.6 = 10.4 ns
                           for clock insertion, clock-to-output and wire at
                           the port registers. `smp_ready` goes only into
                           the skid register.
ring                       20 ns each way on 40 ns, so 19 ns. `ring_dout`
                           leaves from partition 3's node in the north and
                           crosses the die to its south pin within it.
=========================  ==================================================

The flow repairs on its own extraction of the routed wires, with the kit's
rules and each corner's capacitance scaled as sign-off scales it. The
platform's wire settings give every via a tenth of the kit's resistance
(2 ohms against 20 on Via1 to Via4), so the flow takes every cut layer's
resistance from the kit's technology LEF, as sign-off does. `make
correlation` times each routed level on both extractions and tables the 20
worst setup endpoints. On run 033's top the flow read them 13 to 260 ps
kinder than sign-off with the platform's vias, and within -17 to +15 ps with
the kit's. On run 036's top the gap is -63 to +53 ps, the two routers'
extractions of the same wires, and the partition's a few picoseconds. The
routed repair at the top therefore aims at 0.2 ns of setup, the release's
0.15 ns and the flow's largest kindness of 53 ps, rounded, and the partition
at 1.5 ns as before.

Power and IR drop
-----------------

Full load is all 16 lanes on scrambled data at D = 16 with the emulator always
ready. The idle case is all links disabled with only the ring and the LMFC
counter running, and its standard-cell power must stay at most 15% of full
load. The one-link case is link 0 at full load with the other links and their
SRAMs disabled, and its total power must stay at most 40% of full load.

The static drop must stay at most 2% at 1.25 times full-load power, which is
2% / 1.25 = 1.6% at full load, because static drop scales with current. The
drops of the two levels add, so the 1.6% is shared by where the resistance
lies: 1.3% for the top and 0.3% for a partition.

TopMetal2 runs east to west, so current from the north and south taps reaches
the middle partitions only through the top's TopMetal1 in the columns and
strips, which is 500 of the die's 2200 um width. Full-load current is about
0.22 A, of which the 16 deskew SRAMs, written and read every cycle, draw
about 0.11 A. A resistive-sheet estimate with three taps a rail on each of
the north and south edges gives 1.2% at the middle of the stack with
TopMetal1 at 40% a rail and TopMetal2 at 30%, and 1.0% with both at 45%. The
top therefore gets the larger share and its TopMetal1 is laid out at about 45%
a rail. A partition is fed over its whole area by the TopMetal2 straps above
it, so its own grid carries current only a short way and 0.3% is enough. These
are estimates from the sheet model and will be replaced by the sign-off drop
map.

Power recovery of release 1.4
-----------------------------

Release 1.4 takes power out of the standard cells of both levels and keeps
the function, the pins, the outline and the testbench of release 1.3, so that
it replaces release 1.3 in the chip without other change. Its targets are the
release's own and are not among the sign-off limits.

==========================================  =================================
figure                                      target of release 1.4
==========================================  =================================
standard-cell power at full load            at most 151.4 mW, 10% below
                                            release 1.3's 168.19 mW (typical
                                            corner, zero delay, same workload
                                            run and power script)
total power at full load                    at most release 1.3's 306.37 mW
idle standard-cell share                    at most 15%
one-link total share                        at most 40%
worst setup slack, every mode and level     at least +0.15 ns
worst hold slack, every mode and level      at least +0.10 ns
==========================================  =================================

Every other figure of the limits and of this plan stays as it is: the
latencies, the set rate, BIST and full scan on the final netlists, known
control outputs after reset, static IR drop, the crossings, the outline and
the cell ceilings.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run 031 splits release 1.3's full-load power by level, unit, clock branch
and register bank (`make power-breakdown`). The registers take 86.38 mW, the
logic 53.61 mW and the clock tree 28.20 mW. Three causes stand out.

- Registers that seldom change are clocked on every cycle. Banks whose value
  changed on fewer than 1% of the cycles take 15.60 mW, and those between 1%
  and 20% take 5.92 mW. An idle register of `link_clk` costs about 6 uW, its
  clock pin most of it, and its share of a leaf buffer about 1.3 uW more.
- Every gate of release 1.3 is open at full load. The link root gates, lane
  input gates and the emulator root gate pulsed on every cycle of the run, so
  they save nothing there. The whole of the partitions' tree (16.09 mW) lies
  behind the link root gates.
- Logic works on results that are not used. The aligner searches every bit
  position of every word for a comma while the lane is in sync, and checks
  the code groups ahead of an octet phase step after ILAS has started. The
  aligner's logic takes 15.40 mW in the four partitions.

The data registers of the lane path (history, code groups, decoded octets,
descrambled data, deskew read data, demapped samples, crossbar and lane input
words) change on every cycle and take 48.97 mW in the partitions and
13.97 mW in the top. Their load is the function, and no stage is spare, so
they stay as they are.

Measures
~~~~~~~~

Each measure below either gates the clock of a bank with an enable that
covers every cycle on which the bank loads, or holds the input of logic whose
result is not used at zero. A gate whose enable covers the bank's own load
condition leaves every register value as before, on every cycle. The saving
is the bank's own power in run 031 where it changed on no cycle, and the
power of its idle cycles otherwise, before the leaf buffers that the gate
also stops.

======================================  =====  ===================================  ========
measure                                 bits   gate open while                      expected
======================================  =====  ===================================  ========
MBIST controller state and data (both   324    BIST mode, or reset                  1.86 mW
levels; capture registers already
gated)
ILAS lane fields and checksum, and the  448    restart, configuration words, out    2.75 mW
multiframe tracking                            of sync, before user data
comma positions and bit offset          224    out of sync now or in the next       1.33 mW
                                               cycle, restart
decoded control, invalid and comma      192    a flag changes, restart              1.18 mW
flags
code-group sync counters                96     out of sync, a bad word, a count     0.58 mW
                                               not zero, restart
deskew fill and fill at release         256    a word written without one read or   1.50 mW
                                               the reverse, release, clear
partition fill span                     64     the span changes                     0.41 mW
kept samples, D and its reloads         400    a sample is kept, D changes          2.03 mW
partition sample output                 256    the cycle after a sample is kept     1.14 mW
top sample-bus data                     256    the partition's `smp_valid`          1.14 mW
top configuration copy and derived      152    `config_load` and the next cycle     0.92 mW
values
top fill copies and extremes            88     a copy or extreme changes            0.39 mW
sample port staging, beat, skid and     640    each register's own load             1.03 mW
reader high octets
======================================  =====  ===================================  ========

Together the banks' own power gives about 16.3 mW, and the leaf buffers that
the gates stop add to it. The new gates and their enable logic cost back a
part. Two more measures act on logic. The comma search input is held at zero
while the lane is in sync now and in the next cycle, and the three
look-ahead code-group checks per lane are held at zero once ILAS has started,
since a step is taken only before it.

Every new gate is `sg13g2_slgcp_1` behind `jrx_clock_gate`, with the test
enable driven by `scan_en` or `mbist_mode` as for the earlier gates. Each is
also open while its registers' reset is asserted, so that they see clock
edges under reset as they did before the gate. A gate stands beside its bank,
below the root gates, so no root gate's insertion delay changes and no
pipeline stage is needed. The tree builder balances the gated branches
against the free ones, and the flow keeps that balance (section Clock tree
spread). The top's tree is balanced against the new partition's insertion
delay taken from its timing views.

The tree builder chose `sg13g2_buf_2` leaves of three or four registers once
the partition had its gates, which raised the partition's tree power by about
a quarter. The partition's tree is built from `sg13g2_buf_4` and larger, so
that the leaves fill to the fanout limit of eight.

If these measures miss the target, the next candidates are the crossbar's
select trees (20.16 mW of logic in the top, run 031), whose unselected
inputs toggle every mux of a 16:1 tree, and the top's clock tree
(11.77 mW), whose gated part (8.38 mW) holds the SRAM feed chains and the
delay chains behind the root gates.

Cell budgets
------------

The partition is estimated at 15,000 cells and the top's own logic at 16,000,
76,000 placed cells for the block. The sign-off limits hold a ceiling of twice
each estimate. The crossbar is the largest part of the top. Each of its 640
outputs is an R:1 mux, which is R - 1 two-input muxes, so it takes about 9,600
at R = 16 and 4,480 at R = 8. The reach (parameter `LANE_REACH`, 8 to 16,
planned 16) is therefore the area lever, and a smaller reach also narrows the
west column. Hold padding at the SRAM inputs counts in both budgets.

Floorplan
---------

Partition
~~~~~~~~~

The partition core is sized at 54% utilization, counted as the standard cells
of the synthesized netlist plus the macros over the core, which is the
floorplan's core utilization setting. The four deskew SRAMs cover
4 x 702.83 x 136.97 = 385,000 um^2. At a first estimate of 15,000 cells of
about 22 um^2 on average, the cells cover 330,000 um^2, so the core needs
(385,000 + 330,000) / 0.54 = 1.32 mm^2. Two SRAMs side by side take 1406 um,
and the lane logic west of them takes about 300 um, which sets the width at
1700 um and the height at 785 um. You will correct this figure from the
first synthesis and placement, since the average cell area is only a guess.

The first synthesis gave 13,799 cells (14,488 with buffers and ties), 8% under
the estimate, at 228,000 um^2. At 54% the core is then 1700 x 669 um, and the
partition's abstract is 1709.76 x 676.62 um. The crossbar reach does not
change the partition, so the planned partition size is corrected to that
figure rather than met by padding.

The SRAMs stand in rows of two along the north core edge (R0) and the south
core edge (MX), pushed east, with their pins facing the middle band. The two
rows take 274 um of the height, which leaves about 510 um of middle band. The
lane logic (input, alignment, decode, descrambling) is placed west, and the
demapping and decimation east.

=====  =======================================================================
edge   pins
=====  =======================================================================
west   `lane_data[159:0]`, `restart`, `lmfc_pulse`, `release_pulse`,
       `mf_cycles`, `decimation`, `sync_n`, `lanes_ready`, `fill_min`,
       `fill_max`, `link_rst_n`, `link_sync_n`, ring, test and clock pins
east   `smp_data[63:0]`, `smp_valid`, `smp_mark`
=====  =======================================================================

The pin named `release` in earlier drafts is `release_pulse`, because
`release` is a reserved word of SystemVerilog.

`link_sync_n` carries the link's `sync_n` from a register beside the other
strobes, so that a lane takes the K28.0 that opens ILAS only once SYNC~ is
released after a restart. A converter still sends an ILAS that it began
before the restart, and without the pin a lane that regained code-group sync
in time took it as its own. The pin came after the partition's pins were
frozen, so it follows the last west pin, north of it, at the same pitch and
no other pin moves.

Top
~~~

The partitions are stacked from `u_link0` in the south to `u_link3` in the
north with 40 um channels between them. The partitions block Metal1 to
Metal5, so every top wire between the columns runs in a channel.

==============  ================  ==============================================
region          size              contents
==============  ================  ==============================================
west column     350 um wide,      lane input registers, crossbar, SYNC~
                full height       registers, `link_clk` root and link gates,
                                  LMFC and release
partitions      1700 x 785 um     four, stacked
east column     150 um wide       sample buses from the partitions north to
                                  the crossing buffers
north strip     about 400 um      crossing SRAMs as two facing rows, with the
                tall              writer, reader, staging, port logic and the
                                  top's BIST controller in the band between
south strip     about 80 um tall  SYSREF capture, ring input and top node,
                                  BIST and test control
==============  ================  ==============================================

The west column's width comes from the crossbar's vertical bus. At R = 16 it
carries all 640 lane bits past every partition, split over Metal2 and Metal4
at 0.48 um pitch, which is 320 x 0.48 = 154 um of tracks. At about half the
tracks for the bus, to leave room for the mux cells, their local wiring and the
supply vias, the bus needs about 310 um, and the root clock gates and the LMFC
and release logic bring the column to 350 um. The east column carries
4 x 66 sample-bus wires, 127 um of tracks on one layer or 64 um on two, and
150 um leaves room for the sample-bus registers.

The north strip holds the four crossing SRAMs as two facing rows of two,
274 um of height, with a band of about 126 um between them. The rows end
20 um west of the east column, so the sample buses run straight into the band
without crossing an SRAM, which blocks Metal1 to Metal4 and carries Metal5
straps.

The width is 350 + 1700 + 150 = 2200 um. The height is 4 x 785 + 3 x 40 +
400 + 80 = 3740 um, which is 1.7 times the width as the die must be. Any
change of the partition size from the first placement moves these figures
with it.

With the corrected partition the die is 2220.00 x 3776.22 um: 350.40 um of
west column, 1709.76 um of partition and 150 um of east column, with the
height kept at 1.7 times the width. The partitions then stand 676.62 um tall,
and the north strip takes the rest, about 860 um, so its band between the
SRAM rows is about 540 um instead of 126 um. At LANE_REACH = 16 the top's own
logic came to 15,950 cells against the 16,000 planned, so the reach stays at
16.

=====  =======================================================================
edge   pins
=====  =======================================================================
west   `lane_data[639:0]` in order south to north beside the partitions,
       `sync_n[3:0]`, `link_clk`, `link_rst_n`
east   `smp_data[127:0]`, `smp_valid`, `smp_last`, `smp_ready`, `emu_clk`,
       `emu_rst_n`
south  `sysref`, `ring_clk`, `ring_rst_n`, `ring_din[7:0]`,
       `ring_din_valid`, `ring_dout[7:0]`, `ring_dout_valid`, `test_mode`,
       `scan_en`, `scan_in[10:0]`, `scan_out[10:0]`, `mbist_mode`,
       `mbist_done`, `mbist_fail`
=====  =======================================================================

Port buffers
~~~~~~~~~~~~

Every signal port of both levels has a buffer of its own, the only cell on
the port's net: a buffer or delay cell (`sg13g2_buf_*` or `sg13g2_dlygate*`)
beside the pin. The clock ports (`link_clk`, `emu_clk` and `ring_clk`) have
none, since their first cells are the root gates and the trees' root buffers.
Each port buffer must stand within 16 um of its pin, measured Manhattan from
the centre of the pin's shape to the nearest point of the buffer's outline.

The Liberty views and the hand-off constraints describe each port by its
buffer. At 16 um the wire between pin and buffer adds at most 2.7 fF on
Metal2 (0.169 fF/um) and a few ohms, against the 2.1 fF input and the
kilo-ohms of drive of an `sg13g2_buf_1`, so an input's capacitance and an
output's drive stay as the views give them at any load. The figure itself
comes from the densest edge. The core's edge stands 4.8 um inside the die's,
and the partition's west edge has a pin every 2.52 um, 1.5 pins to a row of
3.78 um, whose buffers share the rows with the first cells of the lanes.
Detailed placement put those buffers up to 13.1 um from their pins in
release 1.4's partition, before any later stage could move them. One more
buffer's width (1.92 um) and rounding give 16 um, about four rows.

At the top, the flow fixes every port buffer where detailed placement put it,
so that no later legalization moves it: neither the clock tree stage with its
balancing buffers and synchronizer gathering, nor any repair, nor the routed
repair. A repair can still size a fixed buffer, which keeps its place. The
partition's flow fixes none, so that its layout stays release 1.4's. Its
later stages moved no port buffer beyond the figure (largest 15.24 um, the
buffer of `ring_rst_n`). The port buffer report of the sign-off scripts fails
a port buffer beyond 16 um and a signal port without one.

Power grid
~~~~~~~~~~

A partition routes Metal1 to Metal5 and carries its grid on Metal5 and
TopMetal1, with its supply pins on TopMetal1 and Metal5 straps over every
SRAM.

The top routes signals up to Metal5 and keeps TopMetal1 and TopMetal2 for
power. TopMetal1 straps run north to south in the columns and strips outside
the partitions. In the west column they are mostly plain conductors joined
only to TopMetal2, with via stacks down to the rails on a fraction of them,
to keep the crossbar's Metal2 and Metal4 tracks free. TopMetal2 straps run
east to west across the whole die and join the partitions' TopMetal1 pins.
Metal5 straps are used only over the top's own SRAMs. Each rail is fed at six
chip taps, three on the north edge and three on the south edge.

Spare cells
-----------

Each level carries groups of spare cells from release 1.2 on, so that a fault
found after the base layers are fixed can be mended with metal and via masks
alone. A group is sized so that a small fix, such as a counter bit, a mux in a
data path, an enable or a status bit, needs one or two groups.

==========  ====================  =====  ===============================
kind        cell                  count  use
==========  ====================  =====  ===============================
flop        `sg13g2_sdfrbpq_1`    2      register with reset and scan
nand2       `sg13g2_nand2_1`      2      gating, decoding
nor2        `sg13g2_nor2_1`       1      gating, decoding
and2        `sg13g2_and2_1`       1      enable
or2         `sg13g2_or2_1`        1      status merge
xor2        `sg13g2_xor2_1`       1      counter bit, parity
mux2        `sg13g2_mux2_1`       1      data path select
ao21        `sg13g2_a21o_1`       1      and-or, counter carry
inv         `sg13g2_inv_1`        2      polarity
buf         `sg13g2_buf_2`        1      drive on a longer wire
tiehi       `sg13g2_tiehi`        1      a constant one for a change
tielo       `sg13g2_tielo`        4      ties the group's 31 inputs
==========  ====================  =====  ===============================

A group is 18 cells with its ties. flow/common/spare_group.txt holds this mix
for the flow and the spare cell check alike. The partition has 22 groups (396
cells, 1.8% of its 21,508 placed logic cells) and the top 36 (648 cells, 2.1%
of 30,488), counted without fill, diodes and macros as the spare cell check
counts them.

The groups stand on regular grids over the logic, never over an SRAM, a halo
or a channel. The partition builds them after the scan chains are stitched and
legalizes them with the other cells at detailed placement. The top places
them by a scripted change of release 1.0's routed layout, into the free sites
left by the fill, with every released cell locked.

=========  ==============  =======================  ==========  ========================
level      region          x and y, um              grid        logic there
=========  ==============  =======================  ==========  ========================
partition  west column     4.8-268.9, 3.8-672.8     1 x 4       lane input, alignment,
                                                                decoding
partition  middle band     268.9-1705.0,            9 x 2       lane logic running on
                           150.8-525.9                          into demapping and
                                                                decimation in the east
top        west column     4.8-345.2, 83.8-2910.3   1 x 10      lane registers, crossbar,
                                                                release logic
top        east column     2075.0-2215.2,           1 x 7       sample bus port logic
                           83.8-3772.4
top        north channel   4.8-2075.0,              5 x 1       sample bus registers
                           2920.3-2942.2                        below the SRAM rows
top        north band      4.8-2075.0,              5 x 2       crossing buffers' logic,
                           3099.2-3625.5                        emulator side
top        south strip     4.8-2215.2, 3.8-73.8     4 x 1       SYSREF capture, ring and
                                                                test pins
=========  ==============  =======================  ==========  ========================

Every logic cell must lie within a Manhattan distance of 250 um in the
partition, and 400 um in the top, of the nearest spare of each kind, centre to
centre. The bounds keep a change's detour short against the wire that the
budgets already carry, such as the crossbar's 3.5 mm in one `link_clk` cycle.
The spare cell check measures them on the final layouts.

Every spare input is tied low by the group's own `sg13g2_tielo` cells, eight
inputs at most to a tie cell, which is the library's fanout limit. No input is
tied straight to a rail, because a gate on a supply rail is exposed to supply
transients, and a tie net gives the change a wire to cut. The flip-flops' CLK,
RESET_B, D, SCD and SCE are all tied low. So they take no clock power, put no
load on a tree, stay cleared from power-up (no unknown state in simulation and
a known leakage state), and stay out of scan. No output is connected.

A metal-only change cuts a spare input off its tie net and joins it to the new
net, and joins the spare's output to its loads. A flip-flop in use takes its
clock from the nearest leaf of its clock's tree and its reset from the
functional reset net, or a constant one from the group's `sg13g2_tiehi`, and
joins a scan chain through SCD and SCE. The change may use Metal1 to Metal5 and
the vias between them, which are the signal layers of both levels. It must
leave the grid (Metal5 straps over the SRAMs, TopMetal1 and TopMetal2) and the
partition's pins as they are.

The spare cells are treated as follows.

- Scan. The spare flip-flops are on no chain. The scan check lists them by
  name with that reason and fails on any other flop off a chain.
- Equivalence. The spare cells drive no output and no register, so the proofs
  of the final netlists against the RTL see nothing of them.
- Power. With every input tied they draw leakage only, about 3.1 nW a group
  at the typical corner from the library's figures.
- Hand-off views. The spare cells are in the netlists, the DEF and the GDS.
  The LEF and the timing views show nothing of them, since they touch no pin
  and no timed path. The integration guide lists each group's place.

Metal-only change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the top in metal and vias alone, on release 1.2's
routed layout, for findings L14 to L16 of the SHADDOCK-JRX design review.
The partition is unchanged, and the flow rebuilds it from rtl/ to the same
DEF, which make checks by its sha1.

- A gap register in front of the ring input register, cleared by the ring
  reset and set by the first cycle without `ring_din_valid`, gates the
  input's valid bit, so that a burst that began while the ring logic was
  in reset is dropped whole (L14).
- A sticky SYNC_LOST register in `link_clk`, set by a loss of code-group
  sync and cleared only by the link reset and by a LINK_ENABLE rise, is read
  through its own two-stage synchronizer as STATUS bit 6 (L15).
- The configuration copy at the end of `link_rst_n` gets a rule for
  software instead of logic (L16), as the interface specification, section
  Requests that meet, states.

The change takes 15 spare cells from seven groups: four flip-flops, six
NAND2 and five inverters. It builds its logic from NAND2 and inverters alone
and takes at most one flip-flop, one NAND2 and one inverter from a group,
the kinds that a group holds two of. So every group keeps a free spare of
every kind, and the reach of the free spares stays within the bounds above.
A group's only AND2 or NOR2 would have left the south strip or the west
column without one within 400 um. eco/jrx_top/metal_patch.tcl gives the
logic in parts, and each part takes the free group nearest to the cells it
joins.

Each flip-flop in use takes its clock from the nearest leaf of its clock's
tree that has room under the fanout limit of eight, its reset from the tree
of its domain's synchronized reset, and joins its clock's chain ahead of the
nearest chain flop. The changed nets are routed in a scratch copy of the
layout in which every other net is held as fixed special wiring, since the
router otherwise moves the wires next to the ones it routes. The clock
tree's nets keep their non-default rule there, so the new wires keep its
spacing from them. The routed nets are then spliced into the layout, and
every other net is checked to be exactly as released.

The sign-off command's frozen check holds the top to release 1.2's ports,
pins, pin order, outline, placement, base layers and clock tree, with the
four flip-flops in use excepted from the clock tree. A project script
compares the top's GDS with release 1.2's layer by layer and fails on any
layer other than Metal1 to Metal5 and Via1 to Via4. The synchronizer's first
stage keeps its spare cell's name in the layout, so the constraints name
that cell beside the RTL's register.

Planned and measured figures
----------------------------

The measured column is filled from the runs. Each figure names the run that
made it, and "not yet run" stands where nothing was run. Figures that rest on
an abstract or typical-only SRAM model are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - planned
     - measured
     - run
   * - partition cells
     - 15,000
     - 13,799 without buffers and ties (14,488 in all), so the partition is 8% under its estimate
     - first synthesis at commit 186b411
   * - top's own cells
     - 16,000
     - 15,950 at LANE_REACH = 16
     - first synthesis at commit 186b411
   * - partition core utilization
     - 54%
     - 53.9% at the floorplan, 59.7% routed
     - runs 002 and 008
   * - partition size
     - 1700 x 785 um
     - 1709.76 x 676.62 um, from 54% of the synthesized netlist
     - run 006
   * - die size
     - 2200 x 3740 um
     - 2220.00 x 3776.22 um
     - run 006
   * - setup WNS, `func`, slow corner
     - 0 ns or more
     - partition +1.689 ns, top +0.328 ns, flat +0.327 ns
     - runs 011, 014 and 015
   * - setup WNS, `mbist`, slow corner
     - 0 ns or more
     - partition +1.689 ns, top +0.328 ns, flat +0.327 ns
     - runs 011, 014 and 015
   * - setup WNS, `shift`, slow corner
     - 0 ns or more
     - top +0.628 ns, flat +0.630 ns
     - runs 014 and 015
   * - hold WNS, every mode, slow and fast
     - 0 ns or more
     - partition +0.119 ns, top +0.127 ns, flat +0.117 ns
     - runs 011, 014 and 015
   * - deskew read slack
     - 2.18 ns less setup, wire and skew
     - 1.68 ns at the read data registers, sign-off parasitics
     - run 034
   * - `link_clk` spread, slow corner
     - at most 0.25 ns
     - partition 0.164 ns (fast 0.063 ns), top 0.149 ns (fast 0.119 ns)
     - partition run 036, top run 040
   * - `ring_clk` spread, slow corner
     - at most 0.25 ns
     - partition 0.030 ns, top 0.016 ns
     - partition run 036, top run 040
   * - `emu_clk` spread, slow corner
     - at most 0.25 ns
     - 0.057 ns
     - run 040
   * - crossing SRAM lead, slow corner
     - 0.5 ns
     - 0.483 to 0.519 ns at every port and mode on the routed repair's
       extraction, with 363 hold cells ahead of the SRAM inputs
     - run 040
   * - port buffer distance
     - at most 16 um
     - partition 15.24 um, top 12.90 um
     - run 040
   * - deskew SRAM lead, slow corner
     - 0.5 ns within 0.05 ns
     - 0.486 to 0.498 ns on the routed repair's extraction
     - run 036
   * - synchronizer stage distance
     - at most 20 um
     - partition 18.96 um, top 9.48 um
     - partition run 036, top run 040
   * - lane pin to deskew write
     - 8 cycles on every lane
     - 8 on all 16 lanes
     - latency script on the final netlists
   * - release to crossing-buffer write
     - 9 cycles on every lane
     - 9 on all 16 lanes
     - latency script on the final netlists
   * - sample sets at D = 16
     - 16.67 a microsecond
     - 16.672 a microsecond
     - testbench run +test=workload
   * - idle standard-cell power
     - at most 15% of full load
     - 5.2%, an estimate
     - power script, run 015
   * - one-link total power
     - at most 40% of full load
     - 27.8%, an estimate
     - power script, run 015
   * - static IR drop, top, full load
     - at most 1.3%
     - VDD 1.031%, VSS 1.131%
     - run 014
   * - static IR drop, partition, full load
     - at most 0.3%
     - 0.088%
     - run 008
   * - memory BIST on the final netlist
     - pass, 67,584 cycles
     - pass on all 20 macros, 67,597 cycles from the reset
     - BIST script
   * - scan shift through 11 chains
     - pass
     - pass
     - scan script on the final netlists
