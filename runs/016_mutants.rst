016 Surviving mutants
=====================

The sign-off's mutation check was run at both levels with ``signoff run -j 4
signoff/jrx_link.toml --only bench,mutants`` and the same for
``signoff/jrx_top.toml``, on the RTL and testbench as committed at 574e1a0.
Both levels passed their bars, but the partition left 1 of 30 mutants and 1
of 20 control mutants alive and the top 3 of 30 and 2 of 20. Each survivor
was traced to its place in the RTL and either given a testbench step that
catches it or kept with the argument below. The RTL was not changed, and no
mutant was kept out of the draw.

=======  ========  ================================  ===============================================  ===================================
level    mutant    place                             change                                           outcome
=======  ========  ================================  ===============================================  ===================================
link     17 all    jrx_clock_gate line 10,           test enable pin SCE stuck at 1                   survives, since only a change of
                   ``u_mbist.u_capture_gate``                                                         `mbist_mode` outside the resets
                                                                                                      tells it from the RTL
link     96 ctrl   jrx_disparity line 29, lane 0     ``block4 == 4'b1100`` stuck at 0 in ``set4``     survives, since only a disparity
                   ``u_align.g_skipped[0]``                                                           error in a code group dropped at
                                                                                                      the octet phase step tells it,
                                                                                                      and the RTL misses that error
top      23 all    jrx_lane_input line 23,           ``lane_word`` never reset                        equivalent
                   ``g_lane[10]``
top      28 all    jrx_emu_clock line 30             ``gate_enable`` input stuck at 1                 equivalent
top      29 all    jrx_link_control line 308         lane compare stuck at 1 in ``lane_wanted``       equivalent
top      97 ctrl   jrx_lane_ilas line 68,            ``word`` never reset                             equivalent
                   ``u_link2.g_lane[1]``
top      105 ctrl  jrx_link_regs line 94,            ``sync_seen[2]`` inverted as the load            caught by +test=relink, new step
                   ``u_link0``                       condition of ``offset_held``                     LANE_ALIGN read across a link reset
=======  ========  ================================  ===============================================  ===================================

Held bit offset
---------------

``offset_held`` takes a lane's bit offset once, at the `ring_clk` edge after
the synchronized code-group sync flag rises, and clears when the flag falls.
Mutant 105 loads it one edge later and then on every edge while the flag is
seen. The two differ in one read edge after sync is gained, and in the two
read edges after the link domain loses sync, before the held value clears,
because the mutant copies the bit offset that the clear has just set to 0.
No read of the testbench landed there.

The lane tests of +test=relink now give every lane a non-zero octet phase
and bit offset (phase 1 to 3, offset 1 to 9) and then, for each of the 16
lanes, send six back-to-back reads of its LANE_ALIGN register and assert
`link_rst_n` between them. The reset is placed just after the ring edge two
before the one at which read 3 enters the partition, so read 3 is taken at
the edge where the synchronized sync flag falls. Reads 0 to 2 must give the
lane's whole alignment. Every read must give the whole alignment, the bit
offset alone or 0x00. The octet phase is taken from the K28.0 that opens ILAS
at the lane's bit offset, and `link_rst_n` clears every `link_clk` register
at once, so no read may give the phase with another bit offset. The mutant
fails it, which is what killing means here::

  BENCH FAIL at 436701.790 ns: lanes: LANE_ALIGN_2 of partition 0 reads 30 in read 3 across a link reset, expected 00, 02 or 32

The mutant also failed the new step at seeds 2, 3, 4 and 7, and the RTL
passed at the same five seeds, in a build of the testbench against the
check's own mutated netlist. The step adds 26 us to the relink run (451 to
477 us of simulated time).

Octet phase step
----------------

Mutant 96 changes the disparity that the aligner carries across the up to
three code groups that the octet phase step drops. It differs only for a
dropped code group with a neutral six-bit block and fghj = 1100 that arrives
at positive running disparity, which is a disparity error. For any valid
stream, the running disparity ahead of such a code group is already
negative, so the mutant and the RTL carry the same value. A probe outside the
project sent that code group on every lane at octet phase 1, after an octet
that leaves positive disparity and before the octet 0x00, and read
CODE_ERROR:

=======================  ===========  ===========
ILAS octet with error    RTL          mutant 96
=======================  ===========  ===========
9, 10, 12, 13            0x0f         0x0f
11 (dropped)             0x00         0x01
=======================  ===========  ===========

The specification makes CODE_ERROR record a disparity or table error seen
on the lane, so a test of octet 11 would have to expect the bit set. The
mutant sets it, through the next code group, and the RTL does not, so such a
test fails the RTL and not the mutant. The mutant therefore stays, and the
missed error is listed below.

Gates and lost resets
---------------------

Mutant 17 keeps the BIST capture registers clocked in `func`. They are
compared only while the BIST pipeline carries a read, which needs the
controller to have left IDLE with the synchronized mode at 1. The mode can
then fall only with `mbist_mode` changed outside `link_rst_n`, which the
specification forbids and whose outcome it leaves undefined. Inside the
reset the controller, the capture registers and the mode synchronizer are
all cleared. No check follows from the specification there, so the mutant
stays, though it is not equivalent under every input.

Mutants 23 and 29 change which lane input registers are clocked, or what a
gated one holds after `link_rst_n`. A crossbar register of an enabled link
takes a lane whose gate was closed only in the first three cycles after the
configuration copy, which is the only time the lane index changes. Every
copy comes with the 8-cycle restart, and a disabled partition is held in
restart. That word leaves the last stage that the restart clears (code-group
sync, ILAS state and the decoder) before the restart ends, so no port sees
it. The same holds after `link_rst_n`, which resets the partitions and
restarts them.

Mutant 28 keeps the emulator root gate open. The RTL closes it only with no
link enabled, the crossing buffers empty, no read in flight and the sample
port empty with `smp_valid` at 0. Extra edges then move no beat or read,
since the reader's issue pointer equals the write pointer it has seen. They
may update the reader's synchronizers and drain registers, but the next set
needs a link enabled, and enabling a link flushes the pointers, which clears
the reader before any set is written. Port B of the crossing SRAMs sees the
extra edges with MEN low. Without the flush (in `test_mode`)
they settle within a few `emu_clk` cycles, long before a release.

Mutant 97 leaves the ILAS word count without reset. The count is cleared on
every edge without code-group sync, and the partition clears code-group
sync at reset, so it is 0 when sync first rises. It is read only once ILAS
has started, which needs sync. The top's whole sign-off of run 014, on the
same sources, set this mutant aside, and both runs here kept it as a
survivor.

Results
-------

After the change, ``--only bench,coverage,mutants`` at both levels::

  jrx_link:
  PASS  bench        16 of 16 items passed, 255 s
  PASS  coverage     3 of 3 items passed, 256 s
  PASS  mutants      2 of 2 items passed, 399 s
        note: survivor 17 (all): rtl/jrx_clock_gate.sv:10: u_mbist.u_capture_gate.test_enable stuck at 1 at pin SCE of u_mbist.u_capture_gate.u_cell
        note: survivor 96 (control): rtl/jrx_disparity.sv:29: 'block4 == 4'b1100' stuck at 0 in ...
  jrx_top:
  PASS  bench        17 of 17 items passed, 182 s
  PASS  coverage     3 of 3 items passed, 192 s
  PASS  mutants      2 of 2 items passed, 702 s
        note: survivor 23 (all): rtl/jrx_lane_input.sv:23: u_lane_input.g_lane[10].lane_word is never reset
        note: survivor 28 (all): rtl/jrx_emu_clock.sv:30: 'buffer_busy_sync | reader_busy | port_busy' stuck at 1, ...
        note: survivor 29 (all): rtl/jrx_link_control.sv:308: 'lane_index[16*k + 4*j +: 4] == 4'(index)' stuck at 1, ...
        note: survivor 97 (control): rtl/jrx_lane_ilas.sv:68: u_link2.g_lane[1].u_lane_rx.u_ilas.word is never reset

The draw was the same before and after, and only mutant 105 changed its
verdict (caught by test=relink).

================================  ================================  ================================
figure                            before                            after
================================  ================================  ================================
partition mutants, all            29 of 30 (1 set aside)            29 of 30 (1 set aside)
partition mutants, control        19 of 20 (3 equivalent,           19 of 20 (3 equivalent,
                                  1 set aside)                      1 set aside)
top mutants, all                  27 of 30 (3 equivalent)           27 of 30 (3 equivalent)
top mutants, control              18 of 20 (1 equivalent)           19 of 20 (1 equivalent)
partition lines, branches         728 of 728, 347 of 347            728 of 728, 347 of 347
top lines, branches               1219 of 1221, 550 of 552          1219 of 1221, 550 of 552
relink run, simulated time        451 us                            477 us
bench check at the top, wall      8.2 s                             9.6 s
================================  ================================  ================================

The coverage before was taken with ``--only coverage`` on an export of the
committed sources at d758f5c, whose RTL and testbench equal those of 574e1a0.
The wall times are the sum over the 12 runs of the bench check, each taken
with the other level's run beside it.

Open and unchecked
------------------

- Mutants 17 and 96 stay alive at the partition, and 23, 28, 29 and 97 at
  the top. The arguments for them are by reasoning. The check's own proof
  did not decide them. Its logs for the top's four are empty, mutant 96
  reached the frame limit, and mutant 17 differed in the first frame of a
  proof that leaves every input free.
- A disparity or table error in the ILAS octets that the octet phase step
  drops (octets 12 - p to 11 of the first multiframe, p the octet phase) is
  not recorded in CODE_ERROR. This was found by the probe above, which ran
  at octet phase 1 only. By reasoning, such an error also never counts
  towards the four bad words that lose code-group sync. No testbench run
  checks either, since the RTL is frozen and every run must pass on it.
- After a loss of code-group sync without a restart, the lane's ILAS-done
  flag falls two `link_clk` cycles after its sync flag, so one LANE_ALIGN
  read can give the octet phase with a cleared bit offset. This was found by
  reasoning and not simulated. The new step reads only across link resets,
  where both flags fall together.
- The new step was also run at gate level with ``--only gatesim`` at both
  levels, and every run passed on the synthesized and final netlists (24 of
  24 items at each level). The other checks of the sign-off were not run.
