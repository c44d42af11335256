032 Release 1.4: clock gates on seldom-loaded banks, and both levels laid out again
===================================================================================

This run is the first attempt at release 1.4's power target, and it meets
it. The RTL gates the clocks of the register banks that run 031 found
loading on few cycles, and holds at zero the input of the aligner's logic
whose result is not used in sync. Both levels were laid out again by the
flow from rtl/, the top no longer on release 1.0's placement. The figures
come from the working build of commit 4c1ae3b (build folder
/var/cache/jrx/build), with the sign-off command at both levels and the
project's scripts, and the power breakdown of run 031 made again on the
final netlists (`make power-breakdown`).

The change
----------

The plan, section Power recovery of release 1.4, lists each gate, the bank
behind it and the saving that run 031 gave for it. Every gate is
`jrx_clock_gate` with the test enable of the earlier gates (`scan_en` or
`mbist_mode`), stands beside its bank, and is also open while the reset of
its registers is asserted (review row L17). The aligner's comma search is
held at zero while the lane is in sync now and in the next cycle, and its
three look-ahead code-group checks once ILAS has started.

At the first layout the partition's tree builder chose `sg13g2_buf_2`
leaves of three or four registers, 546 leaves against 288, and the tree
buffers of the four partitions took 18.1 mW against 16.1 mW. Built from
`sg13g2_buf_4` and larger, the leaves fill to eight again (325 leaves). The
top's tree stage had fixed every gate on the `link_clk` net at the pin, bank
gates too (review row L19); it now fixes only the root gates.

Power
-----

Full load, typical corner, zero delay, the same workload run and power
script as release 1.3, by `make power-breakdown` (run 031 before, this run
after):

===============  ========  =========  ======
group            run 031   this run   change
===============  ========  =========  ======
Sequential       86.38     70.42      -18.5%
Combinational    53.61     47.61      -11.2%
Clock            28.20     25.39      -10.0%
standard cells   168.19    143.42     -14.7%
SRAMs            138.18    138.18     0
total            306.37    281.59     -8.1%
===============  ========  =========  ======

By level, the top's standard cells fell from 58.20 to 48.93 mW and each
partition's from 27.50 to 23.61 mW. The power script's report
(build/signoff_scripts/power.rpt)::

  case               cells mW   SRAMs mW   total mW  annotated  estimate
  workload             143.42     138.18     281.59     100.0%  T Z S
  idle                   5.56       0.00       5.56     100.0%  T Z S
  one_link              41.92      34.60      76.52     100.0%  T Z S
  idle standard-cell power / full load: 3.9% (limit 15%), T Z
  one-link total power / full load: 27.2% (limit 40%), T Z S

The target was 151.4 mW, and the result lies 8.0 mW under it. The banks
that the plan named saved about as it expected: the partitions' registers
fell from 65.31 to 53.65 mW and the top's from 21.08 to 16.77 mW. The gated
part of the partitions' tree fell from 16.09 to 14.69 mW, and the aligner's
logic from 15.40 to 12.54 mW. The new gates draw 0.44 mW. No second attempt
was needed.

Estimates made on the way, before the top was laid out again, with the
release 1.3 top and extraction of the flow's own (so not the sign-off's):
the partition's change alone took the standard cells from 170.7 to 160.5 mW
with the first tree and to 156.1 mW with the filled leaves.

Timing
------

Sign-off, worst of every mode (slow corner for setup, fast for hold):

==============  ==================  ==================  =========
level           setup               hold                target
==============  ==================  ==================  =========
partition       +1.713 ns           +0.116 ns           +0.15 and
                                                        +0.10 ns
top             +0.157 ns           +0.139 ns
==============  ==================  ==================  =========

The first top layout read +0.088 ns at sign-off against +0.252 ns in the
flow's own extraction, on the path from the configuration copy
(`u_regs.lane_index`, now behind the copy gate) to the lane gate enables.
The routed repair now keeps 0.35 ns in hand, and the flow reads +0.368 ns.
In `shift` the top has +1.010 ns.

Layout
------

- Global route of the top ends with no overflow: the final congestion
  report of the stage is empty (`Max H / Max V / Total Congestion` 0 on
  every layer), against one track over on one edge since release 1.0. The
  partitions' diodes (1,165, and 18 more after the repairs) go in before the
  first route, the west column's grid stacks stand clear of the crossbar's
  densest tracks, and Metal2 keeps no reserve in the global route.
- Detailed route, eco and final stages of both levels: 0 DRC markers and 0
  antenna faults.
- Frozen: ports, pins, pin order and outline of both levels equal release
  1.3's DEF (make release-1.3 rebuilt d03bfa2 and checked f69d40ad and
  14405c43 first).
- Spare cells: partition 22 groups (308 spares, 88 ties), top 36 groups (504
  spares, 144 ties), all free.
- Hold cells ahead of the SRAM inputs (`make report-layout`): 367 at the
  top's crossing SRAMs (3665 um2, release 1.3: 264), 191 at a partition's.
- Largest distance between the stages of a synchronizer: 460.9 um at the top
  (`u_regs.u_bist_state_sync[3]`) and 575.0 um in the partition
  (`u_link_reset`).
- SRAM clock leads: top 0.49 to 0.64 ns at every port; partition 0.87 to
  0.90 ns, over the plan's 0.5 ns, since the one delay stage of the
  partition's tree adds 0.42 ns.
- Static drop: top VDD 1.20%, VSS 0.97%; partition 0.09% and 0.07%.

Equivalence with release 1.3
----------------------------

`make equiv-release` proves each changed module of release 1.4 against
release 1.3's with the new gates read as their registers' enables:

=========================================  ===================================
module                                     result
=========================================  ===================================
lane ILAS, sync, decode; deskew; sample    proved, registers paired one to
port; reader; writer; link control         one
lane receiver (aligner inside)             proved from reset; the aligner
                                           alone is not, since its comma
                                           positions go stale by design
decimator, top registers                   proved from reset; the new
                                           register of each has no partner
memory test controller                     proved from reset with the mode
                                           held at 0 and at 1; with the mode
                                           changed out of reset it differs,
                                           which the specification bars
whole partition, whole top                 no answer within 15 minutes; not
                                           proved
=========================================  ===================================

Every new gate holds its registers' reset, so the checks run with
`control_rule` off and judge no glitch on a gated clock. The sign-off
command's own equivalence checks prove both final netlists against the 1.4
RTL.

Mutants and coverage
--------------------

The locked testbench passes unchanged, and both levels run its 12 runs.
The mutant draw of the top moved with the changed RTL text and put two
mutants on release 1.3 logic that the locked bench cannot see: one-shot
SYSREF acting as continuous (`jrx_top_regs.sv:285`), and BIST_EN rising
with the first access (`jrx_mbist.sv:200`), which the SRAM model does not
judge. The main bench then catches 25 of 30 at the top (bar 26). A
pin-level testbench of the SYSREF modes (tests/jrx_sysref_tb.sv), run as an
extra bench of the top, catches the first: 26 of 30 and 20 of 20 at the top,
29 of 30 and 19 of 20 at the partition. Coverage is 100% and 99.7% at the
partition and 99.85% and 99.35% at the top (lines and branches). The
sign-off command counts an extra bench in a normal run but not at a
release, so at a release the top's all-mutant draw stays at 25 of 30.

The design check refuses a bench that reaches inside the design, so a
checker bound to the SRAM model or the register copy could not be used.

Failed or unchecked
-------------------

- The flow's own seeds were not swept: on three other placement seeds the
  global route ended with 0 to 1 edge over, beside the west column's stacks.
- The synchronizer stages are not kept together by the flow; the partition's
  link reset synchronizer has its stages 575 um apart.
- The partition's SRAMs lead their registers by 0.87 to 0.90 ns, not 0.5 ns.
- The hold cells at the top's crossing SRAMs rose from 264 to 367.
- The whole partition and the whole top were not proved against release 1.3;
  the gates that are exact only at the pins are covered by the bench and the
  module proofs from reset.
