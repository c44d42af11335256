SHADDOCK-JRX interface specification
====================================

SHADDOCK-JRX receives sixteen JESD204B lanes as 40-bit coded words on
`link_clk`, recovers four links of four lanes each, aligns them to SYSREF,
decimates the samples and delivers 256-bit sample sets on `emu_clk` as
128-bit valid/ready beats. A byte-wide register ring on `ring_clk`
configures it. This document gives what you see at the ports and in the
registers of both levels, `jrx_top` and the link partition `jrx_link`.
The structure behind it is in the SHADDOCK-JRX plan.

Link format
-----------

Every link runs with L = 4, M = 4, F = 2, S = 1, N = N' = 16, CS = 0,
CF = 0, HD = 0 and scrambling on. Logical lane l of link k carries
converter l of link k, which is converter 4k + l of the block. A frame
holds one sample of the lane's converter: octet 0 carries bits 15 to 8
and octet 1 bits 7 to 0. K (frames per multiframe) is even, from 10 to
32, so a multiframe lasts K/2 link cycles.

Lane words
~~~~~~~~~~

Physical lane p arrives on `lane_data[40p+39:40p]` once per `link_clk`
cycle. Bit 0 of a word is the earliest bit on the wire and bit 39 the
latest, so the next word continues at its bit 0. A 10-bit code group
abcdei fghj is sent with a first. The word boundary has no fixed relation
to the code-group boundary: any bit offset from 0 to 9 is found by comma
alignment, and the octet phase (which of the four code groups is octet 0
of a frame) is taken from the K28.0 that opens ILAS. Octet bits are
numbered HGFEDCBA from 7 to 0 and coded by the 8b/10b code of IEEE 802.3
clause 36, with the running disparity of each lane starting negative or
positive as the first comma shows.

Scrambling
~~~~~~~~~~

User data are scrambled with the self-synchronous polynomial
1 + x^14 + x^15 over the octet stream, bit 7 of each octet first. With
d(n) the data bit and s(n) the scrambled bit, s(n) = d(n) xor s(n-14) xor
s(n-15). The code-group sync characters and ILAS are not scrambled. Both
the transmitter's and the receiver's shift registers hold zeros at the
first octet of user data. A transmitter that starts from another state
corrupts at most the first two octets of user data on each lane, which is
the first sample of each converter.

Character replacement follows JESD204B for scrambled links. The
transmitter sends K28.7 (/F/) in place of the last octet of a frame when
the scrambled octet is 0xFC, and K28.3 (/A/) in place of the last octet
of a multiframe when the scrambled octet is 0x7C; /A/ wins at the end of a
multiframe. The receiver puts back 0xFC and 0x7C before descrambling. Any
other control character in user data is passed on as its octet value and
sets the lane's bit in CHAR_ERROR. /F/ anywhere but the last octet of a
frame, and /A/ anywhere but the last octet of a multiframe, count as other
control characters, so they pass on as 0xFC and 0x7C and set CHAR_ERROR.

Link start-up
-------------

A link runs through code-group sync, the initial lane alignment sequence
(ILAS) and the release, as below. All enabled links run this sequence
together.

1. A LINK_ENABLE bit that changes from 0 to 1 restarts every enabled link
   and copies the configuration (section Top registers). A write of the
   value already held does neither. A restart clears code-group sync,
   octet phase, ILAS state, `lanes_ready`, the deskew pointers, the
   decimator and the sticky status bits of every enabled partition, with
   its clock running, and flushes the crossing buffers. `sync_n` of every
   enabled link is asserted (0) from the restart.
2. A lane reaches code-group sync after four consecutive K28.5 code groups
   at one alignment. It loses it on four consecutive words that each hold
   a code group with a disparity or table error. A partition reports
   code-group sync when all four of its lanes have it.
3. `sync_n` stays asserted until every enabled link reports code-group
   sync, at least two LMFC edges have passed since the restart, and,
   unless SYSREF_MODE ignores SYSREF, a SYSREF edge has set the LMFC phase
   since the last copy of the configuration. All enabled `sync_n` outputs
   are then deasserted together on one LMFC edge, from one register, so
   every converter starts ILAS on the same multiframe. SYNC~ is therefore
   asserted for at least one multiframe (K/2 link cycles, at least 20
   octets), which covers the five frames and nine octets that JESD204B
   requires for a resync request.
4. After a restart a lane takes the K28.0 that opens ILAS only once its
   link's `sync_n` has risen again. Each lane checks ILAS: four
   multiframes, each opened by K28.0 (/R/) and closed by K28.3 (/A/), with
   K28.4 (/Q/) as octet 1 of the second multiframe, followed by the 14
   configuration octets. The configuration must give DID and BID (not
   checked), LID (stored in LANE_LID), SCR = 1, L-1 = 3, F-1 = 1, K-1 of
   the K in use after the limits under Top registers, M-1 = 3, CS = 0,
   N-1 = 15, SUBCLASSV = 1, N'-1 = 15, JESDV = 1, S-1 = 0, HD = 0, CF = 0
   and a checksum FCHK equal to the sum modulo 256 of the fields, as
   JESD204B defines it. A mismatch sets the lane's bit in ILAS_ERROR. The ILAS-done
   bit is set at the end of the fourth multiframe whatever the checks
   found.
5. The first word after ILAS is the first word of user data, which opens a
   multiframe. Each lane writes its deskew buffer from that word on, at
   address 0 upwards. `lanes_ready` of a partition rises once all four of
   its lanes have written that word. ILAS octets are never written, so
   they never reach the emulator.
6. When every enabled partition reports `lanes_ready`, the top waits for
   RELEASE_DELAY further LMFC edges and issues the release on the next
   one. `lanes_ready` reaches the release logic two edges after the last
   lane's first deskew write. Counted as in Latency from the pin word that
   holds the first bit of that lane's first word of user data, the write
   is at lane edge 8, so the first LMFC cycle that counts toward
   RELEASE_DELAY begins at lane edge 10 or later. With no link enabled, no
   release is issued. Every enabled partition starts reading all four
   deskew buffers at address 0 in the same cycle. At the release the top
   compares the deskew fills of all enabled lanes and sets ALIGN_ERROR
   when the largest and smallest fill differ by half a multiframe or more
   (4 x difference >= K). Lane skew, converters included, must therefore
   stay below half a multiframe.
7. A loss of code-group sync on an enabled link acts at the release logic
   at lane edge 9, counted as in Latency from the pin word that holds the
   first bit of the word that completes it.
   If the `sync_n` registers rise at that edge or earlier, every enabled
   link restarts from step 1 with SYNC_LOST set. Otherwise the deassertion
   of `sync_n` waits, as in step 3.

Disabling a link asserts its `sync_n` and clears its partition with the
clock running as a restart does, status registers included. It then stops
the partition's clock and holds its SRAMs with MEN low. Disabling does not
restart the other links. Setting the bit again restarts every enabled
link.

Sample path
-----------

Each partition demaps its four lanes into four converter streams and
keeps one sample in D (integer decimation by dropping, no filter). The
decimator restarts at the release, so the first kept sample of every
converter is sample 0 of its user data, and then samples D, 2D and so on.
The LMFC mark goes on the first kept sample at or after each LMFC edge,
taken in step with the words read from the deskew buffers. While SYSREF
keeps the LMFC phase, kept sample i is therefore marked when some multiple
of K lies in (i - D, i], so sample 0 is always marked. After an
out-of-phase SYSREF edge the marks follow the moved LMFC. The top checks
that the marks of the enabled links coincide and starts writing the
crossing buffers at the first marked set after the release. A set whose
marks differ sets MARK_ERROR.

One sample set holds the kept sample of every converter, 16 x 16 bits.
It leaves as two beats:

========  ==========================================================
beat      `smp_data[16i+15:16i]`, i = 0 to 7
========  ==========================================================
0         converter i (links 0 and 1), `smp_last` = 0
1         converter 8 + i (links 2 and 3), `smp_last` = 1
========  ==========================================================

Converters of a disabled link read as zero in every set written after the
link was disabled. Sets written before the disable keep that link's
samples.

The sample stream follows the usual valid/ready rules. A beat transfers on
a rising `emu_clk` edge with `smp_valid` and `smp_ready` both 1. While
`smp_valid` is 1 and `smp_ready` is 0, `smp_data`, `smp_last` and
`smp_valid` hold. `smp_valid` can rise without `smp_ready`, and beat 1 of
a set always follows beat 0 of the same set. At D = 16 the block delivers
16.67 million sets a second (266.7 MSPS / 16) with `smp_ready` held at 1.

Each crossing buffer holds 128 sets. When they are full, the writer drops
whole sets and sets OVERFLOW, so the links stay aligned through an
emulator stop. Sets dropped while the emulator side is in reset, or not
yet seen out of it, do not set OVERFLOW. After an overflow, writing
resumes with the next set once there is room. Sets that were written are
delivered in order.

Latency
~~~~~~~

Counted in `link_clk` edges, and the same on all 16 lanes whatever the
crossbar selects:

=====================================  ========  ==========================
path                                   cycles    from, to
=====================================  ========  ==========================
lane pin to deskew write               8         lane input register loads
                                                 the pin word that holds
                                                 the word's first bit at
                                                 edge 1, the deskew SRAM
                                                 latches the word at
                                                 edge 8
release to crossing-buffer write       9         release register loads at
                                                 edge 0, word 0 is latched
                                                 at edge 8 and word 1 at
                                                 edge 9
=====================================  ========  ==========================

Clocks, resets and modes
------------------------

==========  ==========  ==================================================
clock       period      use
==========  ==========  ==================================================
`link_clk`  7.5 ns      lanes, partitions, SYSREF, LMFC, release, crossing
                        buffer write side
`emu_clk`   20 ns       crossing buffer read side and sample stream; may
                        stop at any time
`ring_clk`  40 ns       register ring and configuration registers
==========  ==========  ==================================================

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released through a synchronizer in each level that
uses it.

=============  ==============================  ===========================
reset          clears                          minimum length
=============  ==============================  ===========================
`link_rst_n`   every `link_clk` register of    8 `link_clk` cycles
               both levels, both halves of
               the crossing-buffer pointers
`emu_rst_n`    every `emu_clk` register,       4 `emu_clk` cycles while it
               the sample port, both halves    runs, 80 ns while it is
               of the crossing-buffer          stopped
               pointers
`ring_rst_n`   the ring nodes and every        4 `ring_clk` cycles
               configuration register
=============  ==============================  ===========================

What each reset alone does:

- `link_rst_n` stops the links, asserts every `sync_n`, and flushes the
  crossing buffers. The sample port is not reset: a set whose beat 0 has
  been sent, or that is already loaded at the port, is finished, and so are
  up to two sets that the reader had read before it was cleared.
  `smp_valid` then stays 0. Configuration registers keep their values, and
  the links that LINK_ENABLE names start up again once the reset ends.
- `emu_rst_n` drops `smp_valid` at once and clears the crossing-buffer
  pointers. The links keep running and their sets are dropped until the
  emulator side is out of reset and has been seen by the link side.
  Writing then restarts at address 0 on the next marked set.
- `ring_rst_n` returns every configuration register to its reset value,
  which disables every link, and drops a packet in flight. The status
  registers go on showing the link domain.

Until each side of the crossing buffers has seen the other out of reset
through a synchronizer, the writer drops sets and `smp_valid` stays 0.
After `emu_rst_n`, `link_rst_n` or a restart's flush alike, the reader is
out of reset at the sixth `emu_clk` edge after the reset or flush ends,
and the writer takes sets again once it has seen that through its
synchronizer, within three `link_clk` cycles. This holds with `emu_clk`
stopped. Sets that arrive before then are dropped, so a stream whose
`emu_clk` stops within those six edges starts at a later marked set once
the clock runs again. A restart flushes the crossing buffers through the
same path, with the same outcome at the sample port. A flush or
`link_rst_n` reaches the crossing-buffer reader through a two-stage
synchronizer on `emu_clk`, so the reader is cleared at the third
`emu_clk` edge after it starts, and up to two sets that it had read by
then, the last loaded at that edge, follow whole. Each side's copies of
the other side's pointer and flags are cleared with it, so the reader
then delivers only sets that the writer wrote after the flush.

=========  ==========================================================
mode       pins
=========  ==========================================================
`func`     `test_mode`, `scan_en` and `mbist_mode` are 0
`mbist`    `mbist_mode` is 1, memory BIST runs at speed on `link_clk`
`shift`    `test_mode` and `scan_en` are 1, every clock pin at 25 MHz
`capture`  `test_mode` is 1, `scan_en` and `mbist_mode` are 0, every
           clock pin at 25 MHz
=========  ==========================================================

`mbist_mode` may change only while `link_rst_n` and `emu_rst_n` are
asserted, and both must be asserted again after a BIST run before
functional use. Each level synchronizes it to `link_clk`. After
`link_rst_n` ends in `mbist` mode, each level tests its own four SRAMs.
`mbist_done` rises when every controller has finished, and `mbist_fail` is
then 1 if any macro failed. In `func` mode both pins are 0. The test is
March SS on each port in turn, with the data backgrounds 00000000,
55555555, 33333333, 0F0F0F0F, 00FF00FF and 0000FFFF and their complements,
and takes 67,584 `link_clk` cycles (about 507 us).

In `shift` mode the scan chains shift on every clock pin. In `capture` mode
the registers take their functional inputs on one clock pin's pulse. Every
clock gate is open in `shift` and `mbist` whatever the registers hold, and in
`test_mode` each reset pin drives its registers directly.

Ports of jrx_top
----------------

=======================  ===  ========  ==================================
port                     dir  clock     function
=======================  ===  ========  ==================================
`link_clk`               in             link clock
`link_rst_n`             in   async     link reset, active low
`lane_data[639:0]`       in   link      physical lanes 0 to 15, 40 bits
                                        each
`sync_n[3:0]`            out  link      SYNC~ of links 0 to 3, active low
`emu_clk`                in             emulator clock
`emu_rst_n`              in   async     emulator reset, active low
`smp_data[127:0]`        out  emu       beat data
`smp_valid`              out  emu       beat valid
`smp_last`               out  emu       beat 1 of a set
`smp_ready`              in   emu       emulator takes the beat
`sysref`                 in   link      SYSREF, sampled on `link_clk`
`ring_clk`               in             ring clock
`ring_rst_n`             in   async     ring reset, active low
`ring_din[7:0]`          in   ring      ring bytes in
`ring_din_valid`         in   ring      ring byte valid
`ring_dout[7:0]`         out  ring      ring bytes out
`ring_dout_valid`        out  ring      ring byte valid
`test_mode`              in   static    test mode
`scan_en`                in   static    scan shift enable
`scan_in[10:0]`          in   shift     scan chain inputs
`scan_out[10:0]`         out  shift     scan chain outputs
`mbist_mode`             in   static    memory BIST mode
`mbist_done`             out  link      memory BIST finished
`mbist_fail`             out  link      memory BIST found a fault
=======================  ===  ========  ==================================

The scan chains are, by index: 0 the top's `link_clk` registers, 1 its
`emu_clk` registers, 2 its `ring_clk` registers, then 3 + 2k the
`link_clk` chain and 4 + 2k the `ring_clk` chain of partition k.

Ports of jrx_link
-----------------

=======================  ===  ======  ====================================
port                     dir  clock   function
=======================  ===  ======  ====================================
`link_clk`               in           link clock, gated in the top
`link_rst_n`             in   async   link reset
`ring_clk`               in           ring clock
`ring_rst_n`             in   async   ring reset
`lane_data[159:0]`       in   link    logical lanes 0 to 3 of the link
`restart`                in   link    synchronous clear of the link
                                      state while 1
`lmfc_pulse`             in   link    LMFC edge, one cycle
`release_pulse`          in   link    release, one cycle
`link_sync_n`            in   link    the link's `sync_n` as the top
                                      drives it; a lane starts ILAS only
                                      while it is 1
`mf_cycles[3:0]`         in   link    K/2 - 1, link cycles per multiframe
                                      less one
`decimation[11:0]`       in   link    decimation factor D
`sync_n`                 out  link    0 until all four lanes have
                                      code-group sync
`lanes_ready`            out  link    all four lanes have written their
                                      first word of user data
`fill_min[7:0]`          out  link    smallest deskew fill of the lanes
`fill_max[7:0]`          out  link    largest deskew fill of the lanes
`smp_data[63:0]`         out  link    kept samples, converter c at
                                      bits 16c+15 to 16c
`smp_valid`              out  link    `smp_data` holds a kept set
`smp_mark`               out  link    the set carries the LMFC mark
`ring_din[7:0]`          in   ring    ring bytes in
`ring_din_valid`         in   ring    ring byte valid
`ring_dout[7:0]`         out  ring    ring bytes out
`ring_dout_valid`        out  ring    ring byte valid
`test_mode`              in   static  test mode
`scan_en`                in   static  scan shift enable
`scan_in[1:0]`           in   shift   chain 0 `link_clk`, chain 1
                                      `ring_clk`
`scan_out[1:0]`          out  shift   chain outputs
`mbist_mode`             in   static  memory BIST mode
`mbist_done`             out  link    the partition's BIST has finished
`mbist_fail`             out  link    the partition's BIST found a fault
=======================  ===  ======  ====================================

The plan names the release pin `release`, which is a reserved word of
SystemVerilog, so the pin is `release_pulse`. `restart`, `mf_cycles`,
`decimation`, `fill_min` and `fill_max` are added to the plan's pin list
so that a partition is cleared with its clock running and the top can
compare the fills at the release, and `link_sync_n` so that a lane starts
ILAS only once its link's SYNC~ is released.

Partition pin timing: `lmfc_pulse`, `release_pulse` and `link_sync_n` come
from one register a partition in the top and are taken into one register
in the partition. `mf_cycles` and `decimation` change only at the edge at
which `restart` rises or while it is 1.
The fill outputs are registered and lag the buffers by one cycle, equally
on every partition.

Register ring
-------------

The ring passes through six registers in this order: the top's input
register, the top's node, partitions 0 to 3. Every node delays each byte
by one `ring_clk` cycle, so `ring_dout` shows what entered `ring_din` six
cycles earlier, with the changes below.

A packet is four bytes with `ring_din_valid` at 1 in four consecutive
cycles. Packets may follow each other with no gap. A cycle with
`ring_din_valid` at 0 ends any partial packet. Every node forwards it and
writes nothing for it, and a read cut short after byte 2 still carries the
read data in byte 2.

After a ring reset the top's input register takes no byte until it has
seen `ring_din_valid` at 0 at a `ring_clk` edge with the ring logic out
of reset, which it is from the third edge after `ring_rst_n` rises. A
burst of packets that is already running at that edge is dropped whole,
up to its first gap: no node takes, writes or answers any of its packets,
and `ring_dout_valid` stays 0 for it. Start the first packet after a ring
reset at the fourth `ring_clk` edge after `ring_rst_n` rises or later.

=====  ======================================================================
byte   content
=====  ======================================================================
0      header: bit 7 is 1 for a write, bits 6 to 4 are the hop count, bits 3
       to 0 are 0
1      register address
2      write data; replaced by the read data in a read
3      status, sent as 0: bit 0 is set by the node that took the packet, bit
       1 is set when that node has no such register or it is read-only for a
       write, and a node passes every other bit unchanged
=====  ======================================================================

Each node takes the packet whose hop count is 0 when the header enters
it, and forwards every header with the hop count less one (modulo 8).
Hop 0 addresses the top, hop 1 to 4 partitions 0 to 3. A packet with hop
5 to 7 leaves with status bit 0 clear.

A write takes effect at the `ring_clk` edge at which byte 3 enters the
node, with the data that byte 2 brought, so a packet cut short never
writes. A read returns the register's value at the edge at which byte 2
enters the node, in byte 2 as it leaves the node. Packets act in the
order they enter, so a read that follows a write of the same register
returns the new value, and a read that precedes it returns the old one.
Unmapped addresses read as 0.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

=========  ===============  ======  =====  ==================================
address    name             access  reset  bits
=========  ===============  ======  =====  ==================================
0x00       ID               RO      0x4A   block identifier
0x01       LINK_ENABLE      RW      0x00   [3:0] link k is enabled
0x02       MF_FRAMES        RW      0x20   [5:0] K, frames per multiframe
0x03       DECIM_LOW        RW      0x10   [7:0] D bits 7 to 0
0x04       DECIM_HIGH       RW      0x00   [3:0] D bits 11 to 8
0x05       RELEASE_DELAY    RW      0x00   [3:0] LMFC edges between
                                           `lanes_ready` and the release
0x06       SYSREF_MODE      RW      0x00   [1:0] 0 continuous, 1 one-shot,
                                           2 and 3 ignore SYSREF
0x10+j     LANE_SELECT_j    RW      j      [3:0] physical lane that feeds
                                           logical lane j (link j/4, lane
                                           j mod 4)
0x20       STATUS           RO      0x00   [0] OVERFLOW, [1] MARK_ERROR,
                                           [2] ALIGN_ERROR, [3] released,
                                           [4] SYSREF seen,
                                           [5] SYSREF_PHASE_ERROR,
                                           [6] SYNC_LOST
0x21       LINK_STATE       RO      0x00   [3:0] code-group sync of link k,
                                           [7:4] `lanes_ready` of link k
0x22       SYNC_STATE       RO      0x00   [3:0] the `sync_n` pins
0x23       BIST_STATE       RO      0x00   [0] done, [1] fail, [7:4] fail
                                           of crossing buffer k
0x24       FILL_SPAN        RO      0x00   largest less smallest deskew
                                           fill at the last release, kept
                                           until the next release through
                                           a restart, a disable and
                                           `ring_rst_n` (read again a few
                                           `ring_clk` cycles after
                                           `ring_rst_n` rises); 0 from
                                           `link_rst_n` until the next
                                           release
=========  ===============  ======  =====  ==================================

Bits not listed in a RW register read 0 and ignore writes. MF_FRAMES bit
0 is stored but ignored, and K/2 is taken as 5 below 10 and 16 above 32. D
below 16 is taken as 16. A LANE_SELECT_j value outside the link's reach
window selects the window lane whose number equals the value modulo R,
where R is the parameter LANE_REACH and the window is the R lanes from
start = min(max(4k + 2 - R/2, 0), 16 - R).

MF_FRAMES, DECIM_LOW, DECIM_HIGH, RELEASE_DELAY, SYSREF_MODE and the
LANE_SELECT registers are copied into the link domain whenever a
LINK_ENABLE bit changes from 0 to 1, and act only from that copy, from the
`link_clk` edge of the copy itself, so a SYSREF edge that acts after the
copy uses the new K. A write at another time is stored and read back at
once, and acts at the next such copy. The reset copy holds the reset
values, so the LMFC counter runs at K = 32 with continuous SYSREF from
reset.

STATUS bits 0, 1, 2 and 5 are sticky. They are cleared by a restart and by
`link_rst_n`. Bit 3 (released) is set by the release and cleared by a
restart and by `link_rst_n`, and disabling links leaves it set. Bit 4
(SYSREF seen) means that a SYSREF edge has set the LMFC phase since the
last copy. It is cleared by each copy and by `link_rst_n`, and it is never
set in SYSREF_MODE 2 and 3. Every STATUS bit is read through a two-stage
synchronizer. Count the `ring_clk` rising edges after the `link_clk` edge
at which a bit changes in the link domain: a read whose byte 2 enters the
top's node at the first or second of them returns the old value, one at
the third may return either, and one at the fourth or later returns the
new value. A change therefore shows within three `ring_clk` cycles, and
never within two. LINK_STATE, SYNC_STATE and the status registers of the
partitions also show a change within three `ring_clk` cycles.

SYNC_LOST (STATUS bit 6) is set by a loss of code-group sync that restarts
the links, as step 7 of Link start-up gives. That restart clears the other
sticky bits, and the partitions' CODE_ERROR, within about nine `link_clk`
cycles, before a ring read can see them, but it leaves SYNC_LOST set. Only
`link_rst_n` and a restart that you start by setting a LINK_ENABLE bit
clear it, and a ring reset does not. After a loss, the links come back up
on their own. Read STATUS to see that a loss happened, then LINK_STATE and
each partition's LANE_STATE to see which links and lanes are in sync now.
To clear SYNC_LOST, clear a LINK_ENABLE bit and set it again, which
restarts every enabled link. A loss in the same `link_clk` cycle as a
LINK_ENABLE rise is not recorded, because the restart that the rise starts
takes it in. A disable of the lost link that meets the loss may act before
it or after it.

Physical lane p is clocked only while some enabled link selects it.

SYSREF and LMFC
~~~~~~~~~~~~~~~

`sysref` is sampled by one register beside its pin and edge-detected. Let
edge t be the first `link_clk` edge that samples `sysref` high after it
was low. An edge needs a low sample after `link_rst_n`, so the first
sample after the reset is never an edge. In continuous mode every such
edge acts. An acting edge t loads K/2 - 1 into the LMFC counter at edge
t + 2, so the counter is 0 after edge t + 3 and counts 0 to K/2 - 1 from
there, and the LMFC edges of the old phase count up to edge t + 2. An edge
that finds the counter out of that phase sets SYSREF_PHASE_ERROR, except
the first edge after each copy of the configuration, which sets the phase.
In one-shot mode only the first edge after each copy of the configuration
acts. The LMFC edge is the cycle in which the counter is 0. The top's
`sync_n` registers rise, and its release registers pulse, only at the end
of a cycle in which the counter is 0. A restart or a disable asserts
`sync_n` at once, whatever the LMFC phase.

Partition registers (hop 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===============  ======  =====  ==============================
address        name             access  reset  bits
=============  ===============  ======  =====  ==============================
0x00           ID               RO      0x4C   partition identifier
0x01           LANE_STATE       RO      0x00   [3:0] code-group sync of lane
                                               l, [7:4] ILAS done of lane l
0x02           LINK_STATE       RO      0x00   [0] `lanes_ready`,
                                               [1] released
0x03           CODE_ERROR       RO      0x00   [3:0] disparity or table
                                               error seen on lane l while
                                               it had code-group sync
0x04           ILAS_ERROR       RO      0x00   [3:0] ILAS check failed on
                                               lane l
0x05           CHAR_ERROR       RO      0x00   [3:0] unexpected control
                                               character on lane l
0x06           DESKEW_ERROR     RO      0x00   [3:0] deskew buffer of lane l
                                               overflowed before the release
0x07           BIST_STATE       RO      0x00   [0] done, [1] fail, [7:4] fail
                                               of deskew buffer l
0x10+4l        LANE_ALIGN_l     RO      0x00   [3:0] bit offset, [5:4]
                                               octet phase
0x11+4l        LANE_FILL_l      RO      0x00   deskew fill at the release
0x12+4l        LANE_LID_l       RO      0x00   [4:0] LID from ILAS
0x13+4l        LANE_FCHK_l      RO      0x00   FCHK from ILAS
=============  ===============  ======  =====  ==============================

CODE_ERROR, ILAS_ERROR, CHAR_ERROR and DESKEW_ERROR are sticky and are
cleared by a restart, by a disable of the link and by `link_rst_n`.

Code groups dropped at the octet phase step. When the K28.0 that opens
ILAS stands at code group p of a word (p = 1, 2 or 3), the lane takes octet
phase p three words later, and the code groups that the step passes over,
ILAS octets 12 - p to 11 of the first multiframe, are not delivered. Each
of them is still checked: a disparity error (against the running disparity
carried from the word before it) or a table error in any of them sets the
lane's bit of CODE_ERROR, in the same link cycle as an error in the last
code group of the word before them would, and that word then counts as a
bad word toward the loss of code-group sync (four consecutive bad words).
The running disparity after them is carried into the next word as before,
so they never cause a disparity error of their own in that word.

LANE_ALIGN after a loss of code-group sync. The bit offset half reads 0
while the lane's synchronized code-group sync flag is 0; the octet phase
half, LANE_LID and LANE_FCHK read 0 while either the synchronized
code-group sync flag or the synchronized ILAS-done flag is 0. After a loss
of code-group sync without a restart, a LANE_ALIGN read therefore returns
in every ring cycle either the pair held before the loss (until the loss
has crossed into `ring_clk`) or 0x00, never the octet phase beside a
cleared bit offset. While the lane regains sync, it returns the new bit
offset with octet phase 0 until ILAS is done again, and then the new pair.
The ILAS-done bit of LANE_STATE crosses on its own and may read 1 for one
ring cycle after the code-group sync bit has fallen.

LANE_FILL. The deskew fill is the number of words written less the number
read, and saturates at 255; a lane that reaches 255 before the release
stops writing and sets its DESKEW_ERROR bit. LANE_FILL holds the fill as
it stands at edge 1 of the release path (Latency), at which the
partition's release register loads. It counts the words that the deskew
SRAM latched up to and including that edge, which are the words whose
first bit the lane input register loaded 7 or more edges before it. It
reads 0 from a restart or a disable of the link until the next release.

Requests that meet
------------------

===================================  =========================================
case                                 outcome
===================================  =========================================
ring write and read of one register  in packet order; a read in the same
                                     packet as nothing else, since a packet is
                                     either a read or a write
ring write of a configuration        stored and read back at once; acts at the
register while a link runs           next copy, when a LINK_ENABLE bit is set
LINK_ENABLE bit set during start-up  restarts every enabled link at once,
or before the release                whatever step they had reached
LINK_ENABLE bit set while sets       flushes the crossing buffers; sets not
wait in the crossing buffers         yet read are lost, a set already at the
                                     port is finished
LINK_ENABLE bit cleared while sets   sets written before the disable are
wait in the crossing buffers         delivered with that link's samples
`mbist_mode` changed outside both    not allowed; the outcome is undefined
resets
`smp_ready` against a flush or a     a set is loaded at the port whole or
link reset                           not at all; a set already loaded, and
                                     up to two that the reader had read
                                     before it was cleared at the third
                                     `emu_clk` edge, are finished beat by
                                     beat as `smp_ready` allows; no other
                                     set follows until the writer has
                                     restarted
`emu_clk` stopped                    sets are dropped once the buffers are
                                     full (OVERFLOW); the sample port resumes
                                     where it stopped
ring packets from the first          a burst already running at the third
`ring_clk` cycles after              `ring_clk` edge after `ring_rst_n` rises
`ring_rst_n` rises                   is dropped whole, up to its first gap;
                                     the first packet taken is one that
                                     begins at the fourth edge or later
ring write of a configuration        not allowed while a LINK_ENABLE bit is
register in the two `ring_clk`       set: the copy at the end of the reset
cycles after `link_rst_n` rises      comes 4 to 5 `link_clk` cycles after
                                     the rise and may take some bits old and
                                     some new; if such a write happened,
                                     clear a LINK_ENABLE bit and set it
                                     again, which copies again
loss of code-group sync on a         every enabled link restarts and comes
running link                         back up on its own; STATUS bit 6
                                     (SYNC_LOST) stays set until
                                     `link_rst_n` or a LINK_ENABLE rise
===================================  =========================================
