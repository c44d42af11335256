023 Functional ECO of the lane error recording
=============================================

Release 1.0 misses two things at registers that software reads (review
findings L6 and L7). An error in a code group that the octet phase step drops
is not recorded in CODE_ERROR and never counts toward the loss of code-group
sync, and after a loss of sync without a restart one LANE_ALIGN read can give
the octet phase beside a cleared bit offset. The interface specification now
states both outcomes (section Partition registers). The change is made as a
functional ECO of the released partition layout, as the specification's
sign-off section asks: the RTL and testbench changes are patches in eco/,
which make applies to a copy, and the ECO is a scripted stage on the routed
database of release 1.0.

Tests first
-----------

Two testbench runs were added by eco/tb.patch. `+test=phase_drop` puts a
disparity error and, separately, a table error in each code group that the
step can drop, at octet phases 1, 2 and 3 on all 16 lanes, and reads
CODE_ERROR and LANE_STATE after each round, with counting cases for the loss
of sync. `+test=sync_loss` loses code-group sync on one lane a partition
without a restart and reads LANE_ALIGN and LANE_STATE in every ring cycle of
the window, sweeping the loss over 48 link cycles. On the 1.0 RTL both fail,
at both levels, in Verilator and in the simulator::

  BENCH FAIL at 13151.278 ns: phase_drop round 0: CODE_ERROR bit of lane 0 (partition 0) is 0, expected 1 with a disparity error in ILAS octet 11 at octet phase 1
  BENCH FAIL at 108364.714 ns: phase_drop: a disparity error in dropped ILAS octet 11 of lane 1 at octet phase 1 and table errors in the three next words did not lose code-group sync
  BENCH FAIL (198 errors)
  BENCH FAIL at 73138.260 ns: sync_loss: trial 19: LANE_ALIGN_1 of partition 0 reads 10 at ring cycle 5 after the fourth bad word, expected the held pair 13 or 00
  BENCH FAIL (11 errors)

On the patched RTL both pass at both levels (design and bench checks of the
sign-off command, run again on the final form of the patch), and the twelve
existing runs pass. The sign-off bench allows twelve runs and already has
twelve, so the two new runs are not yet among the plusargs of the 1.1 design
files and are not run by CI or by the gate-level check (listed open).

The RTL change
--------------

The first form of the patch checked the dropped code groups in the decoder's
cycle, with no new register. Copied into the layout it missed setup by
0.17 ns on the sign-off parasitics after four rounds of repair, on the path
from the bit offset through the aligner's shifter (3.5 ns of released cells)
into the new check. The final form checks the same code groups a cycle ahead
of the step, where they are the first code groups of the newer word, and
holds the result from either running disparity in two registers a lane
(`skip_bad_neg`, `skip_bad_pos`). The register block clears the octet phase,
LID and FCHK on the synchronized sync flag too. Latency is unchanged.

The ECO
-------

The start is the release 1.0 layout rebuilt from the committed files: the
partition's final DEF and netlist and the top's final DEF in this build are
byte for byte those of run 022 (sha1 4ccbfb98 and 1cfe7c6a of the DEFs), so
the start gives run 022's figures. Committing the database instead was not
chosen because it is generated and large, and the flow repeats exactly at a
fixed thread count.

1. Synthesis of the patched RTL with the flow's script and settings.
2. eco/cone_patch.py finds the registers whose next-state function changed
   (by simulation of both synthesized netlists over random register and
   input values): 64 registers and the 8 new ones. It copies their fan-in
   cones into the routed netlist, stopping where the layout already holds a
   net of the same function, hangs each new register on the nearest leaf of
   its clock tree with room, sweeps the gates left without a load, and
   checks the patched netlist against the synthesized one on a second draw.
   That check failed on the first version of the sweep, which had taken out a
   gate still used by the new cones (the sign-off command's equivalence check
   failed on the same four registers), and on a copy with one gate changed.
3. The router takes the patched netlist into the released database, places
   the new cells by timing with every released cell locked, and routes the
   changed nets incrementally.
4. Repair on the sign-off parasitics: each round writes a DEF, OpenROAD
   extracts it with the kit's rules as the sign-off command does, and the
   repair sizes and buffers only new cells, with the released ones locked and
   untouched. It stops at a setup margin of 0.45 ns.
5. Fill, DRC and antenna check, GDS.

=======================================  =========================
figure                                   jrx_link ECO
=======================================  =========================
cells added                              2541 (8 registers)
cells removed                            13
cells resized, moved                     0, 0
nets routed again                        2857
repair rounds                            2 (setup 0.351, 0.543 ns)
stage time, patch to GDS                 under a minute at 4 threads
=======================================  =========================

The picture shows the new cells (highlighted) in the lane area of the
partition (runs/jrx_link_eco_patch.png).

Sign-off of the partition
-------------------------

`signoff run signoff/eco/jrx_link.toml`, which holds `[frozen]` with the
release 1.0 DEF as start (pins, pin order, outline, placement and clock
tree, the 13 removed cells and 8 added registers under `except`) and the
patched RTL's netlist as `files.synth`.

`signoff run signoff/eco/jrx_link.toml --record` on the final ECO layout
(commit 6893766 with this record's figures)::

  PASS  frozen       6 of 6 items passed, 80 s
        note: placement: frozen.except allows 13 changes
        note: clock_tree: frozen.except allows 8 changes
  PASS  equiv        6 of 6 items passed, 838 s
  PASS  slack        60 of 60 items passed, 616 s
  PASS  mutants      2 of 2 items passed, 1192 s
  SIGNOFF PASS jrx_link: 30 passed; not applicable: rebuilt, levels, faults, record

The run recorded its figures in runs/signoff.csv, in place of release 1.0's
(which stay in the history at commit bc5518e).

==========================  ==============  ==============
figure                      release 1.0     ECO
                            (run 022)
==========================  ==============  ==============
setup WNS, slow             +1.689 ns       +0.543 ns
hold WNS                    +0.119 ns       +0.124 ns
cell area                   290,596 um2     312,760 um2
wire length                 980,527 um      1,069,800 um
power (sign-off, typical)   47.385 mW       48.735 mW
synthesized cells           14,484          16,719
==========================  ==============  ==============

The mutants were drawn again from the patched RTL: 27 of 30 and 19 of 20
(control) are caught. The survivors are 17 (as in 1.0), 20 and 26, which
change the code table of the new checkers (`g_ahead`), and 96, the carried
disparity of a dropped code group. The new testbench runs, which would
exercise 20, 26 and 96, are not among the bench's runs yet, so these
survivors were not judged against the new specification.

Figures that moved against release 1.0 (run 022), with their reasons:

- setup slack: the new check's path starts at the bit offset, runs through
  the released fan-out and shifter, and ends at the new registers; the ECO
  may not resize the released cells.
- cell area, wire length, power: the check adds three 8b/10b checkers and
  two registers a lane.

The top
-------

The top keeps its release 1.0 DEF and netlist, and its GDS takes in the new
partition. The sign-off command refuses a `[frozen]` table whose start is the
final layout itself, so the top's configuration holds none.

`signoff run signoff/eco/jrx_top.toml` with the 1.1 partition views (LEF,
Liberty from the sign-off parasitics, GDS and the partition's report)::

  PASS  slack        69 of 69 items passed
  PASS  levels       1 of 1 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 801 s
  PASS  mutants      2 of 2 items passed, 964 s
  FAIL  record       22 of 23 items passed, 0 s
          fail power_mw: 252.8, recorded as 245.68 (within 4.91)
  SIGNOFF FAIL jrx_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every check but record passes: setup +0.349 ns and hold +0.131 ns as in
1.0, IR, DRC, LVS, gate simulation and the levels check on the partition's
PASS. The record fails on power, 252.8 mW against 1.0's 245.68 mW (+2.9%),
which the ECO's logic in the four partitions explains (48.735 against
47.385 mW each). The top was not run again with --record in this session.

`make check-handoff` on the 1.1 views ran while the top's run was going:
every partition row passed (sign-off report, LEF, constraints, Liberty arcs
within 8.3 ps, slack within 4.4 ps), and the top's ten slack and sign-off
rows failed only for want of the top's report, which did not exist yet.

Not run
-------

One `make signoff` from a clean checkout of the 1.1 commit and
`signoff run --release` were not run in this session, and the project
scripts (latency, BIST, scan shift, reset, power, flat timing) were not run
on the ECO netlists.
