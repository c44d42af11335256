SHADDOCK-JRX design review
==========================

The SHADDOCK-JRX plan was reviewed by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it (area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards) and reported only faults they could show with a failing case. Each
finding was checked against the plan and the kit's files, and the plan was
changed as the table states. Findings R1 to R11 come from the first review
and C1 to C6 from a second review of the fixed plan. Findings L1 to L5 come
from reading the records of the first routed and signed-off layouts, L6
and L7 from reading release 1.0 at the registers that software reads, L8 to
L13 from judging the mutants that survived the release 1.1 testbench,
L14 to L16 from reading the interface specification and the plan against
the release 1.2 RTL, L17 to L20 from the clock gates of release 1.4:
L17 from its first bench runs, and L18 to L20 from a fresh reading of the
plan, the interface specification, the constraints and the changed RTL,
L21 from judging the mutants of release 1.4 that survive the testbench
at a release, L22 to L26 from reading release 1.4.1 at its ports, L27
from judging the mutants of release 1.5, L28 and L29 from reading
release 1.5 at its ports and against the requirements, L30 and L31
from judging the mutants of release 1.6, and L32 from reading release 1.6
at its ports.

The testbench runs are named by their plusargs, and sign-off checks as
the sign-off command names them. Every named run passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With a SYNC~ of its own for each link and one common release, two
       links that reach code-group sync on either side of an LMFC edge start
       ILAS a multiframe apart, stay that far apart after the release, and
       pass the mark check unflagged.
     - serious
     - SYNC~ combined over the enabled links and deasserted from one register
       on one LMFC edge. Deskew fills compared at the release, with a sticky
       ALIGN_ERROR (threshold as in C5).
     - testbench run `+test=startup` and `+test=align` with converters reaching code-group sync in
       different multiframes at K = 10 and K = 32, and one that forces a
       one-multiframe offset and expects ALIGN_ERROR
   * - R2
     - Comma alignment finds only the 10-bit boundary, so the K28.0 that
       opens ILAS can land at octet 1 to 3 of a word and every sample pairs
       octets of two samples.
     - serious
     - Octet phase taken from the first K28.0 and applied in the aligner over
       an 80-bit window, inside the 8-cycle lane pipeline.
     - testbench run `+test=startup` with a different bit offset on each lane and
       every octet phase 0 to 3; latency script on the final netlist
   * - R3
     - Crossing-buffer words split by converter complete two lanes of each
       link at cycle 8 and two at cycle 9, against the rule of equal latency
       on all 16 lanes.
     - serious
     - Words sliced by octet (word 0 the high octets, word 1 the low). The
       emulator side reassembles the set in a 256-bit staging register.
     - latency script on the final netlist, per lane; testbench run `+test=workload`
       checking the beat format against the reference model
   * - R4
     - `link_rst_n` alone clears the write pointer while the read pointer is
       at 200, so the reader sends stale sets and the writer overwrites unread
       ones. The mirror case holds for `emu_rst_n`, and with `emu_clk`
       stopped no handshake can carry the reset.
     - serious
     - Pointer reset unit. Either reset clears both halves asynchronously,
       each half is released by its own synchronizer, and sets are dropped
       with `smp_valid` at 0 until each side has seen the other out of reset.
     - testbench runs `+test=resets` (seeds 3 and 5) and `+test=flush+stopped_flush` of each reset alone in mid-traffic, with
       `emu_clk` running and stopped, at the minimum length, with a transfer
       in the first cycle after the reset ends; sign-off `crossings`
   * - R5
     - The emulator root gate closes when the last link is disabled while the
       port holds a beat with `smp_valid` and `smp_ready` at 1, so the
       emulator takes the same beat on every edge.
     - serious
     - Gate open while any link is enabled, the buffers hold a set or the
       port holds a beat.
     - testbench run `+test=flush+stopped_flush` disabling every link in mid-stream with
       `smp_ready` held high and toggling
   * - R6
     - A link that loses sync, or is disabled and enabled again, while the
       others run resumes with its own decimation phase and buffer position,
       and a re-enabled partition resumes from frozen state with SYNC~
       deasserted.
     - serious
     - Loss of sync or enabling of any link restarts every enabled link and
       flushes the crossing buffers. A disabled link is cleared with its
       clock running and its `sync_n` asserted.
     - testbench runs `+test=relink` of loss of code-group sync on one link in
       mid-traffic and of disable then enable of one link, each followed by a
       check of set alignment
   * - R7
     - In `mbist` from the reset state the link root gates stay closed under
       a test enable of `scan_en` alone, so the partition controllers never
       run. Entering `mbist` during SRAM access breaks the rule of no access
       a cycle either side of a BIST_EN change, and the port-B clock mux
       switches between running clocks.
     - serious
     - Gate test enable is `scan_en` or `mbist_mode`. Functional MEN low in
       `mbist`. `mbist_mode` changed only under link and emulator reset and
       synchronized to `link_clk`. BIST_EN changes with MEN low a cycle
       either side.
     - testbench run `+test=mbist` of memory BIST from the reset state with every
       link disabled, followed by a functional run; memory BIST on the final
       netlist
   * - R8
     - TopMetal2 runs east to west, so vertical current reaches the middle
       partitions only in the top's TopMetal1 outside them (500 of 2200 um).
       At about 0.22 A the top alone drops about 1.2 to 1.7% at full load,
       above the 1.0% first given to it.
     - serious
     - Split changed to top 1.3% and partition 0.3%. Top TopMetal1 at about
       45% a rail in the columns and strips, mostly as plain conductors.
     - sign-off `ir` at both levels with six taps a rail as sources; the run
       record gives the drop map
   * - R9
     - Crossing-SRAM rows flush with the east end of the north strip cover
       the top of the east column. The SRAMs block Metal1 to Metal4 and
       Metal5 carries their straps, so the 264 sample-bus wires cannot reach
       the band.
     - serious
     - Rows end 20 um west of the east column, so the buses run straight into
       the band.
     - global route of the top with no overflow; the floorplan check in CI
       holds the keep-outs
   * - R10
     - The top's BIST controller in the south strip is 3.4 mm or more from
       its macros, with about 100 at-speed nets up a column sized for the
       crossbar alone.
     - minor
     - Controller placed in the north strip's band beside its macros.
     - placed timing of `mbist` at the top; sign-off `slack`
   * - R11
     - SRAM input hold at the slow corner is 1.0 to 1.4 ns depending on slew,
       not up to 1.0 ns, and about 2,800 macro inputs need padding.
     - minor
     - SRAMs clocked about 0.5 ns ahead of their registers. The remaining
       hold is padded with delay cells and counted in the cell budgets.
     - hold at slow and fast after the clock tree, at both levels; sign-off
       `slack` and `size`
   * - C1
     - With deskew storage from the start of ILAS, K = 32 and D = 16, up to
       8 sets of ILAS octets are delivered as samples after every release.
     - serious
     - Fixed in the plan. Deskew storage starts at the first word of user
       data after ILAS, and `lanes_ready` means every lane has stored it.
     - testbench runs `+test=startup` and `+test=workload`, whose reference
       model fails any delivered set that is not user data
   * - C2
     - A restart does not clear a partition whose clock is gated, since the
       clear sees no edge. SYNC~ and the release then act on stale status,
       and SYNC~ can be asserted for less than five frames and nine octets.
     - serious
     - Fixed in the plan. A `restart` input on each partition is held for 8
       cycles with the clock running. SYNC~ is held until every enabled link
       has reacquired code-group sync and for at least one multiframe.
     - testbench run `+test=relink` (loss of sync on link 2, link 3 disabled
       and enabled again), with a monitor in every run that fails a SYNC~
       pulse shorter than five frames and nine octets
   * - C3
     - A link reset or restart flush breaks the sample stream of a running
       emulator. `smp_valid` falls asynchronously mid-set, the flush has no
       path to the emulator side, and with `emu_clk` stopped the reader keeps
       its old pointer.
     - serious
     - Fixed in the plan. Staging and port registers are reset only by
       `emu_rst_n` and finish a loaded set. The restart flush clears both
       pointer halves through the pointer reset unit.
     - testbench run `+test=flush+stopped_flush`: `link_rst_n` with beat 1 waiting at the
       port, and a restart and a link reset with `emu_clk` stopped after
       beat 0
   * - C4
     - Disabling a link drives MEN low and gates the clock of a crossing
       buffer that still holds sets, which corrupts the sets written before
       the disable.
     - serious
     - Fixed in the plan. Port A is disabled with the link, and port B keeps
       reading until every set written before the disable has been read.
     - testbench run `+test=flush+stopped_flush`: fifty sets buffered for link 0, then link
       0 disabled, and every set checked
   * - C5
     - The alignment check flags only fills that differ by more than one
       multiframe, so a link exactly one multiframe late passes.
     - serious
     - Fixed in the plan. ALIGN_ERROR at a difference of half a multiframe or
       more, and lane skew must stay below half a multiframe.
     - testbench run `+test=align` with one-multiframe and half-multiframe
       offsets, and a smaller skew that must not set ALIGN_ERROR
   * - C6
     - Solid and checkerboard backgrounds alone never give opposite values to
       two bits of equal index parity, so about half of the intra-word
       coupling faults go untested.
     - serious
     - Fixed in the plan. Backgrounds 33333333, 0F0F0F0F, 00FF00FF and
       0000FFFF added, with their complements.
     - testbench run `+test=mbist`, which injects a fault of a different
       class into each of thirteen macros, coupling within a word among them;
       memory BIST on the final netlist
   * - L1
     - The top's global route of run 014 ended 35 tracks over the adjusted
       capacity on 31 gcell edges (30 on Metal2), and detailed routing was
       started on it. The overflow lay beside the halo at the partitions'
       pin edges and over the Metal4 straps of the west column, whose via
       stacks to the rails, as wide as the strap, took four Metal2 and Metal3
       tracks at every rail.
     - minor
     - Fixed in the floorplan and grid. A 12 um placement keep-out beside
       each partition's pin edge and rail stacks three cuts wide. The root
       gates of L2 were fixed in the same runs.
     - congestion picture and overflow figures of run 020; 1 track on 1
       gcell edge is left (see the README)
   * - L2
     - Port A of `g_buffer[2]` led its registers by 0.29 ns and port B lagged
       the emulator registers by 0.05 to 0.19 ns in `func`, against the
       planned 0.5 ns. The tree builder had moved every root gate towards its
       registers, the emulator gate 760 um into the SRAM band, and no net of
       the trees arrived early enough.
     - minor
     - Fixed in the clock trees. Root gates fixed beside their pins, a chain
       of buffers behind each root gate (0.4 ns at the link gates, 0.8 ns at
       the emulator gate) with the SRAM feeds taken ahead of it, and feeds
       trimmed by small buffers over three rounds of measured leads.
     - lead report of the tree and routing stages and hold cells on the
       SRAM inputs, run 020
   * - L3
     - The testbench left mutants alive: 1 of 30 and 1 of 20 at the
       partition, 3 of 30 and 2 of 20 at the top.
     - minor
     - The held bit offset of LANE_ALIGN is now read across a link reset,
       which catches the top's control survivor 105. Four survivors are
       equivalent and two stay with their reasons. The probe for one of
       these found that an error in an ILAS octet dropped at the octet
       phase step is not recorded in CODE_ERROR (listed in the README).
     - testbench run `+test=relink`; mutants in run 016
   * - L4
     - Neither level's GDS had been checked with the kit's extra DRC rules.
     - minor
     - The partition's whole runs include them (862 rules, no marker). The
       top's ran in a configuration of its own (signoff/extra). The release
       GDS has no marker. Run 014's had one M2.d marker inside a
       partition's outline, which the command does not count.
     - run 021
   * - L5
     - The table of runs had no rows for runs 009 and 010.
     - minor
     - Rows added, each naming its commit.
     - runs/runs.csv
   * - L6
     - With the K28.0 that opens ILAS at code group p = 1, 2 or 3, the octet
       phase step drops ILAS octets 12 - p to 11 of the first multiframe.
       A disparity or table error in one of them was not recorded in
       CODE_ERROR and never counted toward the loss of code-group sync.
     - major
     - Fixed in the RTL after freeze, as a functional ECO of release 1.0:
       the dropped code groups are checked against the code table from
       either running disparity, and an error marks the last code group of
       the word before them, which sets CODE_ERROR and counts that word as
       bad (Partition registers, interface specification). The check
       reads the code groups a cycle ahead of the step and holds its result
       in two registers a lane, because done in the decoder's cycle it
       missed setup by 0.17 ns on the sign-off parasitics after four rounds
       of repair. Latency unchanged.
     - testbench run `+test=phase_drop+sync_loss`, its phase_drop part
       (fails on the 1.0 RTL)
   * - L7
     - After a loss of code-group sync without a restart the lane's
       ILAS-done flag falls two link cycles after its sync flag and crosses
       on its own, so one LANE_ALIGN read could give the octet phase beside
       a cleared bit offset.
     - major
     - Fixed in the RTL after freeze, as a functional ECO of release 1.0:
       the octet phase, LID and FCHK held in the register block clear on
       the synchronized sync flag as well, so LANE_ALIGN reads the held
       pair or 0x00 in every ring cycle. No register added.
     - testbench run `+test=phase_drop+sync_loss`, its sync_loss part
       (fails on the 1.0 RTL)
   * - L8
     - The mutants drawn from the release 1.1 RTL left 3 of 30 and 1 of 20
       alive at the partition. Mutants 20 and 26 change the code table of
       the checkers of the dropped code groups, so that K27.7, K29.7 and
       K30.7 in one checker and K23.7 at negative disparity in another count
       as table errors. Mutant 96 drops the 1100 rule from the disparity
       carried past the dropped code groups. No testbench run put a valid
       control character, or a table error ending in 1100, where the octet
       phase step drops it.
     - minor
     - Testbench only. `+test=phase_drop` fills the three code groups that
       octet phase 3 drops with K23.7, K27.7, K29.7 and K30.7 from either
       disparity and expects CODE_ERROR clear. It also drops a table error
       whose 6b sub-block leaves positive disparity and whose 4b sub-block
       is 1100, sends D0.0 first in the next word and table errors in the
       three words after it, and expects code-group sync to hold. Each of
       the three mutants fails the new steps.
     - testbench run `+test=phase_drop+sync_loss` and the mutants of both
       levels
   * - L9
     - Mutant 17 at the partition keeps the clock of the BIST capture
       registers running in `func` (the test enable of their clock gate
       stuck at 1). No testbench run tells it from the RTL.
     - minor
     - None, since no allowed input shows it. The capture registers are
       compared only while the BIST pipeline carries a read, which needs
       the controller out of IDLE with the synchronized `mbist_mode` at 1.
       The mode can then fall only if `mbist_mode` changes outside both
       resets, which the interface specification does not allow (Clocks,
       resets and modes) and whose outcome it leaves undefined. The resets
       clear the controller, the capture registers and the mode
       synchronizer.
     - kept as a survivor of the partition's mutants by reasoning, since the
       check's proof leaves every input free and finds a difference in its
       first frame
   * - L10
     - Mutant 23 at the top leaves the input register of physical lane 10
       without reset, so a gated lane keeps its old word after `link_rst_n`.
     - minor
     - None, since no port shows it. An enabled link reads a lane whose gate
       was closed only in the first three cycles after a configuration copy
       or a link reset, and each of these is followed by the 8-cycle
       restart of the partitions. That word leaves the aligner's history
       and every stage that the restart clears (code-group sync,
       ILAS state, the decoder and the checkers of the dropped code groups)
       before the restart ends.
     - kept as a survivor of the top's mutants and argued equivalent, which
       the check's proof did not decide
   * - L11
     - Mutant 28 at the top keeps the emulator root clock gate open.
     - minor
     - None, since no port shows it. The RTL closes the gate only with no
       link enabled, the crossing buffers empty, no read in flight and
       `smp_valid` at 0. Extra `emu_clk` edges then move no beat or read,
       because the reader's issue pointer equals the write pointer it has
       seen. The next set needs an enabled link, and enabling a link
       flushes the pointers and clears the reader before any set is
       written. Port B of the crossing SRAMs sees the extra edges with MEN
       low.
     - kept as a survivor of the top's mutants and argued equivalent, which
       the check's proof did not decide
   * - L12
     - Mutant 30 at the top clocks every lane in the reach window of an
       enabled link, not only the lanes it selects (the lane compare in
       `lane_wanted` stuck at 1).
     - minor
     - None at the ports. A selected lane is clocked in the RTL too, so the
       crossbar reads the same words, except in the first three cycles
       after a configuration copy, which the restart clears as for mutant
       23. The extra clocks only break the power rule that a lane is
       clocked only while an enabled link selects it (interface
       specification, Top registers), and the testbench does not reach
       inside the design to see them.
     - kept as a survivor of the top's mutants and argued equivalent, which
       the check's proof did not decide
   * - L13
     - Mutant 98 at the top leaves the ILAS word count of lane 1 of
       partition 2 without reset.
     - minor
     - None, since no port shows it. The count is cleared on every edge
       without code-group sync, and the reset clears code-group sync, so
       the count is 0 when sync first rises. It is read only once ILAS has
       started, which needs sync, and the look-ahead of the octet phase
       step in release 1.1 does not read it.
     - kept as a survivor of the top's mutants and argued equivalent, which
       the check's proof did not decide
   * - L14
     - Ring packets that start as `ring_rst_n` ends are misframed. The top's
       ring input register and node leave reset two `ring_clk` edges after
       the pin, so a packet that starts in the first cycle after the rise
       loses its first two bytes, its data byte is taken as a header, and
       the node's byte count stays out of step until the first gap. Three
       packets sent back to back from that cycle (read ID, write
       LINK_ENABLE = 0x05, write DECIM_LOW = 0x20) wrote nothing, and
       `ring_dout` returned garbled bytes.
     - moderate
     - A gap register in the top's ring input, cleared by the ring reset and
       set by the first cycle without `ring_din_valid`, gates the input's
       valid bit, so a burst already running at the third edge after the
       rise is dropped whole, up to its first gap (interface specification,
       Register ring and Requests that meet). The partitions' nodes leave
       reset with the top's and see no byte before the top's node sends
       one. Release 1.3 builds it from spare cells by a metal-only change.
     - testbench run `+test=collide+ring+ring_start` (a burst that reads and
       writes at every hop from the first edge and from the fourth) and both
       `+test=resets` runs; they fail on release 1.2 with 67, 88 and 88
       errors
   * - L15
     - A loss of code-group sync leaves no record. The restart it starts
       clears CODE_ERROR and the STATUS sticky bits within about nine link
       cycles, before a ring read can see them, so after four bad words on
       one lane and the links' return nothing shows that a link dropped.
     - moderate
     - STATUS bit 6 SYNC_LOST, a sticky register set by the loss, cleared
       only by `link_rst_n` and by a LINK_ENABLE rise, and read through its
       own two-stage synchronizer (interface specification, Top registers).
       Release 1.3 builds it from spare cells by a metal-only change.
     - testbench run `+test=relink+sync_lost`, which fails on release 1.2
       with 7 errors. Its sweep of a loss from 8 link cycles before to 8
       after a LINK_ENABLE rise fails when the loss wins the same cycle.
       Its sweep of a loss from 1 link cycle after to 20 before the edge at
       which a STATUS read takes its data fails on a SYNC_LOST synchronizer
       with one stage, which shows the bit one `ring_clk` edge earlier than
       the interface specification allows (Top registers). A SYNC_LOST
       synchronizer without reset passes and is kept as a survivor, by
       reasoning, because no sequence shows it at a pin. It differs from
       the design only while the ring reset holds the design's stages at 0
       and for one edge after, so both hold the same value from the fourth
       `ring_clk` edge after `ring_rst_n` rises (the second in `test_mode`,
       where the pin resets them directly). The top's ring node sends
       nothing during the reset and leaves it at the third edge (the first
       in `test_mode`), so the earliest read it can answer takes its data at
       the seventh edge (the fifth), whatever packets are sent
   * - L16
     - The crossing reason of the configuration copy was untrue for the copy
       at the end of `link_rst_n`. A LINK_ENABLE written before the reset
       rises on its own 4 to 5 link cycles after it, and the copy then reads
       the ring registers with no spacing from a ring write, so a write to
       DECIM_LOW, MF_FRAMES or LANE_SELECT at that edge could be taken half
       changed while reading back whole.
     - minor
     - A rule for software: no configuration write in the two `ring_clk`
       cycles after `link_rst_n` rises while a LINK_ENABLE bit is set, and
       a LINK_ENABLE bit cleared and set again after such a write, which
       copies again (interface specification, Requests that meet). The
       crossing's reason in both sign-off configurations now names both
       ways the copy loads. The RTL is unchanged.
     - the configuration case of testbench run `+test=collide+ring+ring_start`,
       which writes DECIM_LOW just after that copy and then follows the
       rule; without the LINK_ENABLE toggle it fails with the links at
       D = 32 while DECIM_LOW reads D = 48. It passes on release 1.2 too,
       since the fix is the rule. The same run sweeps the write one link
       cycle at a time from before the rise to the fourth ring edge after it
       and checks the D of the copy on both sides of the window
   * - L17
     - A bank gate closed under reset leaves its registers unreset in
       simulation. The testbench's simulator applies an asynchronous reset
       on the reset's falling edge or on a clock edge, and a reset that is
       low from the start has no falling edge. With the BIST controller's
       gate open only in BIST, its registers kept their random start values,
       and `mbist_fail` read 1 in `func` from the first cycle.
     - moderate
     - Every bank gate is also open while the reset of its own registers is
       asserted, so the registers see clock edges under reset as they did
       before the gate. In silicon the reset needs no edge, and the gate
       changes nothing there.
     - testbench runs `+test=resets` with seeds 3 and 5 and random start
       values; seed 5 failed with 9315 errors before the fix
   * - L18
     - The sign-off and hand-off still took release 1.3's top, release 1.0's
       layout changed in metal, which has none of the top's new gates, and
       held the partition's clock insertion within 0.12 ns of release 1.0's.
       The partition's bank gates and its new tree move that insertion, and
       the equivalence of the old top with the new RTL fails on the gated
       registers.
     - serious
     - The top is laid out again by the flow from rtl/, balanced against the
       new partition's insertion delay from its timing views, and signed off
       with ports, pins, pin order and outline held to release 1.3's. The
       0.12 ns rule and its check served a top that kept release 1.0's tree,
       and are retired with it.
     - sign-off checks frozen, equiv, slack and clocks at both levels, and
       the flat timing script
   * - L19
     - The top's tree stage fixes every gate whose clock comes straight from
       the `link_clk` pin beside that pin, so that the trees start behind
       the root gates. Four bank gates are such gates (the configuration
       copy, the fill copies and extremes, and the BIST controller), and
       would be moved there, clocked about 2.3 ns before the registers that
       launch their enables and up to 2.5 mm from their banks.
     - moderate
     - The tree stage fixes only the root gates, named in the flow's
       settings, and the placer puts each bank gate beside its bank.
     - sign-off check slack at the gates' enable pins in `func` and `mbist`,
       and the placement picture
   * - L20
     - The BIST controller's gate took `scan_en` alone as its test enable, so
       in `mbist` it stayed shut for the two cycles before the synchronized
       mode rose, against the rule that every gate is open in `shift` and
       `mbist` whatever the registers hold. The controller then sits in IDLE
       under its reset values, so no cycle count changed.
     - minor
     - The gate takes `scan_en` or `mbist_mode`, as every other gate does.
     - testbench run `+test=mbist` and the BIST script on the final netlists
   * - L21
     - The release draw of release 1.4 leaves six mutants alive with the
       testbench alone. At the top, 22, 28 and 29 and control mutant 107 are
       the faults of L10, L11, L12 and L13 under new numbers. At the
       partition, mutant 22 leaves D (`decimation_q` in the decimator)
       without reset, and control mutant 92 holds `decimation_change` at 1,
       which keeps the gate of D and its reload values open.
     - minor
     - None, since no port of the top shows them, by reasoning. The reasons
       of L10 to L13 hold for the release 1.4 RTL. Mutant 22: the gate of D
       is open while the partition's reset is asserted, every partition
       clock runs through `link_rst_n`, and the top's copy of D, which drives
       the `decimation` pin, is cleared to 16 by the same reset, so D takes
       16 at the first edge of the reset, its reset value. It would show only
       at a partition whose `decimation` pin held another value through the
       reset, which the top never drives. Mutant 92: the stuck bit feeds only
       the gate's enable and the register that opens it for the reload. With
       the gate shut, D already equals the pin and the reload values were
       taken from that D, so an extra load writes the values they hold.
     - kept as survivors; the mutant runs of the release draw with the
       testbench alone (`build/so_top_mut`, `build/so_link_mut`) pass all
       twelve runs on each
   * - L22
     - A restart in the last cycles before the converters' first /R/ of an
       ILAS that they began before it. A lane leaves the restart's clear
       before the last K28.5 word, regains code-group sync on it, and takes
       the /R/ as the start of ILAS while its link's `sync_n` is still 0.
       Four multiframes later it writes K28.5 and the real ILAS as user
       data, so after the next release its converters deliver 0xBCBF and
       ILAS octets, then their samples four multiframes late. With every
       lane affected no status bit shows it. A loss of code-group sync just
       before the /R/ does the same.
     - serious
     - A lane takes the K28.0 that opens ILAS only while its link's
       `sync_n` is 1. The top drives each partition's new input
       `link_sync_n` from a register beside the partition's other strobes;
       the pin follows the last west pin at the same pitch, so no frozen
       pin moves.
     - testbench run `+test=relink+sync_lost+stale_ilas` (its part `stale_ilas`); sign-off fault `stale_ilas`
   * - L23
     - A SYSREF edge sampled two `link_clk` edges after the ring write of
       LINK_ENABLE enters the top's node, one cycle after a copy that grows
       K, counts as the first edge after the copy but loads the old
       K/2 - 1, because the limited values took the copy one cycle after it.
       `sync_n` and every sample's latency to SYSREF then lie 3 cycles off
       the phase, with no error in one-shot mode and SYSREF_PHASE_ERROR
       after the release in continuous mode.
     - serious
     - The copy applies the limits on the way in, so every copied value
       changes at the copy's own edge. The partitions' `restart` pin now
       rises at that edge too, so `mf_cycles` and `decimation` still change
       only while it is 1.
     - testbench run `+test=startup+sysref_copy` (its part `sysref_copy`); sign-off fault `late_copy`
   * - L24
     - FILL_SPAN after `link_rst_n` or `ring_rst_n` depends on how many
       releases came before: the ring side took the span only on a change
       of a toggle, and each reset cleared one side of the handshake.
     - minor
     - The span crosses with a two-bit Gray-coded state, 00 from
       `link_rst_n` to the first span, then 01 and 11 in turn. The ring side
       takes the span at every change, and after its own reset.
     - testbench run `+test=align+fill_span+span_disable` (its part `fill_span`); sign-off fault `fill_toggle`
   * - L25
     - SYSREF high at the end of `link_rst_n` counts as an edge, since both
       samples reset to 0, and sets the LMFC phase from the end of the
       reset. The next periodic edge sets SYSREF_PHASE_ERROR.
     - minor
     - Both samples reset to 1, so an edge needs a low sample after the
       reset.
     - testbench run `+test=resets+sysref_reset +seed=3` (its part `sysref_reset`); sign-off fault `sysref_reset`
   * - L26
     - The crossing-buffer reader was cleared by the pointer reset, whose
       assertion has no relation to `emu_clk`, while its registers feed the
       staging register and the emulator clock gate, which only
       `emu_rst_n` clears. A clear in the setup window of an edge at which a
       set loads gives a partly cleared set, a repeated set or a metastable
       `staging_valid`. The writer fed OVERFLOW and MARK_ERROR in the same
       way when `emu_rst_n` fell.
     - serious
     - The writer and the reader are cleared in step with their own clocks
       through a second synchronizer of the pointer reset, and reset
       asynchronously only by their own side's reset. The reader's read
       pointer and alive flag still take the pointer reset at once. A set
       that the reader has read before its clear may still follow, whole.
     - project script `reset_domains` on the synthesized top (10797
       violations on release 1.4.1, none now); testbench runs
       `+test=flush+stopped_flush` and `+test=resets`
   * - L27
     - Mutant 16 at the top holds `u_pointer_reset.write_clear` at 0 where
       it reaches the writer's `link_off` flags alone, since synthesis of
       the mutant netlist feeds the writer's other clears from the
       uninverted net. `link_off` then rises one `link_clk` cycle later at
       the start of a writer's clear, when `member` is cleared.
     - minor
     - None, since no port shows it. The reader takes `link_off` through a
       synchronizer, and it is itself in its clear, which starts two
       `emu_clk` edges after the writer's and ends only after the pointer
       reset has been released, by which time `link_off` has stood at 1 for
       the whole flush. `emu_rst_n` clears the reader at once. The writer's
       hold-off, the one other reader of `link_off`, is held by the clear.
       Holding the whole of `write_clear` at 0 in the RTL fails six of the
       twelve testbench runs.
     - kept as a survivor of the top's mutants and argued equivalent, which
       the check's proof did not decide
   * - L28
     - With the reader idle and `emu_clk` stopped from before a restart's
       flush until after it, the reader kept its synchronized copies of the
       writer's pointer, alive flag and link-off flags, which only
       `emu_rst_n` cleared. The closed emulator clock gate passes only the
       last two edges of the reader's clear, so the copy of the write
       pointer still held its old value when the clear ended. The reader
       read address 0 before the writer had written it, delivered sets of
       the earlier stream again and ran ahead of the writer from then on.
       `link_rst_n` reaches the reader by the same path.
     - serious
     - Each side's synchronized copies of the other side's pointer and
       flags are cleared with its own clear, in the reader and in the
       writer (`jrx_sync_clear`).
     - testbench run `+test=flush+stopped_flush` (its part `stopped_flush`,
       eight restarts at D = 16 and 31 with the port idle and the clock
       running again 200 ns and 1 us after the restart, at the release and
       3 us after it); sign-off fault `stale_reader_copy`
   * - L29
     - The aligner cut every word from its two history words, so a word's
       first bit passed one register more than its other bits. Counted from
       the pin word that holds a word's first bit, every lane wrote its
       deskew buffer at edge 9, against the requirements' 8. The latency
       script counted the fewest register stages from a pin (8), and the
       interface specification counted from the next pin word.
     - serious
     - The aligner cuts each word from the partition input register and one
       history word, so the lane input register loads the pin word that
       holds a word's first bit at edge 1 and the deskew SRAM latches the
       word at edge 8. The latency script counts every pin bit's path
       through the history register and around it.
     - project script `latency` on the final netlists of both levels (every
       pin bit of all 16 lanes 8 through the history register and 7 around
       it; release 1.5's netlists give 9 and 8)
   * - L30
     - Mutant 1 at the top resets the release wait counter to 8 on a
       restart, so every release comes eight multiframes late and every
       lane's deskew fill is eight multiframes higher. The testbench read
       the fills only against each other and one RELEASE_DELAY against
       another, so the mutant survived.
     - minor
     - None needed in the design. The startup test bounds the latest lane's
       fill at the release to one multiframe above RELEASE_DELAY
       multiframes of K/2 words, which Link start-up step 6 of the
       interface specification implies.
     - testbench run `+test=startup+sysref_copy` (its part `startup`, six
       cases); the mutant planted by hand fails all six
   * - L31
     - Mutant 30 at the top holds the lane select compare of the lane gate
       enables at 1, so the input register of every physical lane in an
       enabled link's crossbar window is clocked whether or not a lane of
       the link selects it.
     - minor
     - None, since no port shows it. The gate enables only clock the lane
       input registers, and the crossbar takes each logical lane by
       LANE_SELECT alone, so a lane that no link selects is loaded but
       never read. Only power changes, and the testbench judges no power.
     - kept as a survivor of the top's mutants and argued equivalent at
       the ports
   * - L32
     - The top took FILL_SPAN and ALIGN_ERROR six link cycles after the
       release from the fill copies masked by the link enables as they
       stood then. A LINK_ENABLE write or `ring_rst_n` whose disable reached
       the link domain at the release edge or up to three edges after it
       took its links out of the comparison: with every link disabled
       STATUS read released without ALIGN_ERROR and FILL_SPAN read 0, the
       span of neither release.
     - minor
     - The top keeps the enables that the release takes and masks the fills
       with them. A disabled link's fill copies fall to 0 five edges after
       its enable, after the span has taken them.
     - testbench run `+test=align+fill_span+span_disable` (its part
       `span_disable`: 30 LINK_ENABLE writes that disable every link, 30
       that disable link 1 alone and 10 `ring_rst_n` pulses, around a
       release with a span of 5 after one with a span of 2); sign-off fault
       `span_release_links`

The same reading worked the following cases through and found no failing
case.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - covered by
   * - each gate's enable against the gate's earlier clock
     - In the partition each gate stands beside its bank and loses only that
       bank's leaf delay. The longest enables pass the decoders and the
       disparity walk (the decoded flags), the sync state of the next cycle
       (comma positions), the partition's `decimation` pins (D) and the
       partition's `smp_valid` across the east column (top sample bus).
     - sign-off check slack, which times the gates' enable pins
   * - the gates in `shift` and `mbist`
     - Every gate is open in both modes, so each bank loads as before. In
       capture the reset terms follow the reset pins through the bypass.
     - scan and BIST scripts on the final netlists, sign-off check structure
   * - reset, link enable and disable, restart flush, `emu_clk` stopped
     - Each gate's reset term is its own registers' reset, every clear and
       restart is in its gate's enable, and the root gates stay open through
       the restart and the disable clear. A stopped clock passes no edge
       whatever the enable does.
     - testbench runs `+test=resets`, `+test=flush+stopped_flush`, `+test=relink+sync_lost`
       and `+test=one_link`
   * - the fixed latencies
     - No lane or crossbar stage is gated. The gated stages lie under each
       level's balanced tree, and in the top only the sample-bus data has a
       gate of its own, on a path with a whole cycle.
     - latency script on the final netlists
   * - hold at gated registers
     - Every gated bank lies under a balanced tree, and hold repair runs in
       every mode at both corners.
     - sign-off checks slack at both levels and the flat timing script
   * - the top's tree against the new partition's insertion delay
     - Covered by L18: the top's tree is built again against the new views.
     - sign-off check clocks and the flat timing script
