035 Capture mode, one scan budget, and hand-off constraints at every corner
==========================================================================

This run adds a `capture` mode at both levels, gives the scan ports one
budget, and writes the hand-off views' mode constraints at each corner. It
used run 033's layouts unchanged, copied into a working build of its own,
and the locked limits that add `capture` to the 25 MHz clock budgets of
`shift`. No layout was made again.

Hand-off slack rows
-------------------

Run 033's `make check-handoff` failed the partition's slack in every mode at
the typical and fast corners by 37 to 65 ps. The written constraints show two
causes. The mode constraints (jrx_link_MODE.sdc) were written once, at the
slow corner, so every port budget kept the slow corner's reference register.
They were also written in the router, whose copy of the port budgets' helper
finds the mean clock arrival without OpenSTA's own commands, while sign-off
times in OpenROAD. The two chose different registers at the typical corner
even with the same corner loaded:

========  ===========================================  ===============================
corner    sign-off's `link_clk` reference (run 035)    run 033's mode constraints
========  ===========================================  ===============================
slow      `u_decimator.kept_samples[49]`               the same
typ       `g_lane[2].u_lane_rx.u_decode.octets[24]`    `u_decimator.kept_samples[49]`
fast      `g_lane[3].u_lane_rx.u_align.comma_found[2]`  `u_decimator.kept_samples[49]`
========  ===========================================  ===============================

The `ring_clk` reference at the fast corner differed too (`u_ring_node.dout[4]`
against `u_regs.fill_held[18]`). Timed by OpenSTA on the typical corner's
parasitics, the project's own SDC gave run 033's hand-off figures (setup
2.9543 ns, hold 0.0973 ns) in sta, and sign-off's (2.9916 ns, 0.1563 ns) in
OpenROAD from the DEF. Each mode's constraints are now written at each corner
in an OpenROAD session with only that corner loaded
(jrx_link_MODE_CORNER.sdc, jrx_top_MODE_CORNER.sdc), and the check compares
each with sign-off's figure of that mode and corner. The timing views stay in
the router, one mode and corner a session, since their arcs do not depend on
the reference pins. The views were built with `REL_LINK_FINAL` and
`REL_TOP_FINAL` pointing at hard links to the copied final files
(build/layout033), because make would otherwise have rebuilt both layouts
from the changed constraints.

Capture and scan budget
-----------------------

The plan, section Scan capture, gives the tester's capture cycle and what is
timed, and section Scan the scan ports' budget: 40% of the chain clock's
period each way, in the constraints and in the sign-off configuration. The
top's reset crossings are listed for `func` and `mbist`. In `capture` the
reset pins are timed inputs, and a new entry lists the BIST port-B paths,
which a capture cycle never launches and takes on one edge.

Sign-off, `--only slack,electrical,clocks,sdc,constrained,exceptions,crossings`
(build/so_link_t and build/so_top_t), then whole runs with `--record`
(build/signoff/jrx_link and build/signoff/jrx_top). Worst slack, setup /
hold in ns:

=========  ==========  =================  =================  =================
level      mode        slow               typ                fast
=========  ==========  =================  =================  =================
partition  func        +1.713 / +0.117    +2.992 / +0.156    +3.303 / +0.116
partition  mbist       +1.713 / +0.117    +2.992 / +0.156    +3.303 / +0.116
partition  shift       +2.592 / +0.117    +4.208 / +0.156    +5.159 / +0.116
partition  capture     +20.747 / +0.117   +21.608 / +0.156   +22.091 / +0.116
top        func        +0.157 / +0.396    +1.851 / +0.235    +2.238 / +0.139
top        mbist       +0.157 / +0.396    +1.851 / +0.235    +2.238 / +0.139
top        shift       +1.010 / +0.396    +3.752 / +0.235    +5.156 / +0.139
top        capture     +1.010 / +0.396    +3.752 / +0.235    +5.156 / +0.139
=========  ==========  =================  =================  =================

In `capture` recovery is +20.748 ns at the partition (`ring_rst_n` to
`u_regs.g_status_sync[17].u_sync.stage1`) and +16.747 ns at the top
(`emu_rst_n` to `u_reader.drain_q[0][6]`), and removal +3.924 ns at the
partition (`link_rst_n` to `u_link_reset.stage1`) and +3.218 ns at the top
(`link_rst_n` to `u_link_reset.stage2`), both at the slow corner. The top's
worst capture setup path is a bounded crossing, port B's data into
`u_mbist.b_capture[104]` (+1.010 ns against its 7.5 ns bound), the same as in
`shift`. Every mode meets +0.15 ns of setup and +0.10 ns of hold at both
levels.

The whole runs ended `SIGNOFF PASS jrx_link: 30 passed; not applicable:
rebuilt, levels, faults, record` and `SIGNOFF PASS jrx_top: 31 passed; not
applicable: rebuilt, faults, record`, the top's levels check on the
partition's new report.

`make check-handoff THREADS=4` (build/check_handoff034.log) then passed every
row::

  handoff: jrx_link slack/func/typ: pass, setup 2.9916 against 2.9916 ns (+0.0 ps), hold 0.1563 against 0.1563 ns (+0.0 ps), ...
  handoff: jrx_link slack/capture/fast: pass, setup 22.0914 against 22.0914 ns (+0.0 ps), hold 0.1156 against 0.1156 ns (+0.0 ps), ...
  handoff: 92 checks, 0 failed, report build/release/handoff/check_handoff.rpt

=================================  ==================  =====================
hand-off check                     run 033             run 035
=================================  ==================  =====================
rows                               50 (3 modes)        92 (4 modes, each at
                                                       3 corners)
rows passing                       44                  92
partition slack, largest gap       65.3 ps (shift,     0.0 ps
                                   typ, setup)
top slack, largest gap             22.0 ps (func,      0.0 ps
                                   fast, setup)
=================================  ==================  =====================

Failed or unchecked
-------------------

- Removal in `capture` rests on the tester's 4 ns floor. Probes with sta on
  the run 033 parasitics, before that floor was set, gave +0.024 ns at the
  partition's `u_link_reset.stage1` with a 0.1 ns floor (slow corner) and
  -0.01 ns at the top's `u_link_reset` and `u_ring_reset` stages with 0 ns
  (fast corner). The flow's stages repair `func`, `mbist` and `shift` only.
- The top's sign-off times `capture` with the partition's `func` views, so
  the partition's reset arcs through the bypass are judged only by the
  partition's own sign-off and by the top's hand-off views.
- The hand-off check compares the views' arcs of the data ports that the
  interface specification clocks. The reset pins' arcs of the `capture`
  views are not compared.
- `--record` rewrote runs/signoff.csv, so the record check was not compared
  in these runs. The partition's cell area, synthesized cells and wire length
  there were still release 1.3's, and now are release 1.4's.
