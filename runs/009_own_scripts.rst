009 First runs of the sign-off scripts
======================================

The project's own sign-off scripts (``signoff.mk``, ``scripts/signoff/``)
ran on the routed partition and the placed top. Neither level had a final
top database yet, so the figures below are development figures and not a
sign-off. The netlists were copies taken at one moment, so that every script
read the same pair:

=========  ======================================  ==========================
level      netlist                                 sha1
=========  ======================================  ==========================
jrx_link   ``build/jrx_link/final.v``, routed      ``7fefe3d4c8e616c7736b``
jrx_top    ``build/jrx_top/detail_place.v``,       ``07d1cd7b24425fd83098``
           placed, before its clock tree
=========  ======================================  ==========================

The partition's parasitics were the flow's own extraction written with that
netlist (``build/abstract/jrx_link_{slow,typ,fast}.spef``), since the
sign-off run's extraction of the partition was older than the netlist and
456 of its nets did not match it. The top has no parasitics yet. The
scripts ran with ``make signoff`` on 4 threads, with the build targets left
empty and ``signoff validate`` standing in for the two sign-off runs. The
scripts together took 3 min 45 s, of which the power analysis took 2 min 37 s.

Figures
-------

==============  ============================================  ========  ==========
script          figure                                        result    time
==============  ============================================  ========  ==========
latency         pin to deskew write 8 cycles on all 16 lanes  pass      13 s
                to every deskew SRAM, release to word 0 at 8
                and word 1 at 9 on all 16 lanes
scan_shift      11 chains of 2364, 906, 191 and 4 x (2196,    pass      5 s
                204) flops, each shifted out after exactly
                its length
reset_x         25 of 25 control outputs unknown before       pass      1 s
                reset and known from each reset's release
power           full load 291.17 mW (cells 153.00, SRAMs      pass,     3 min 7 s
                138.18), idle cells 8.6%, one-link total      estimate
                30.6%
mbist           done, no fail, 67,597 link cycles,            pass      15 s
                BIST_STATE 01 at all five nodes, 33,792
                operations on both ports of each SRAM
physical        partition 59.6% utilization, link_clk         fail      4 s
                insertion 1.111 to 1.288 ns at slow, top
                without parasitics
flat_timing     not run, top parasitics missing               fail      0 s
clock_slew      no clock-path slew limit in the constraints   no limit  0 s
==============  ============================================  ========  ==========

The power figures are marked as estimates because the top is placed and has
no clock tree and no parasitics. Without the partition's parasitics the same
runs gave 275.79 mW at full load, an idle cell share of 9.5% and a one-link
share of 30.9%:

=========  ========  =========  =========
case       cells mW  SRAMs mW   total mW
=========  ========  =========  =========
workload   153.00    138.18     291.17
idle       13.16     0.00       13.17
one_link   54.58     34.60      89.18
=========  ========  =========  =========

The BIST ran 13 cycles longer than the 67,584 of March SS, within the 64
extra cycles that the testbench also allows.

The partition's clocks from ``physical``, with its parasitics:

========  ===============  ===============  =========  =======  ==============
clock     corner           insertion (ns)   spread ns  skew ns  SRAM clock ns
========  ===============  ===============  =========  =======  ==============
link_clk  slow_1p08V_125C  1.111 to 1.288   0.176      0.572    0.723 to 0.755
link_clk  typ_1p20V_25C    0.698 to 0.804   0.106      0.352    0.458 to 0.476
link_clk  fast_1p32V_m40C  0.467 to 0.533   0.067      0.227    0.312 to 0.324
ring_clk  slow_1p08V_125C  0.544 to 0.580   0.036      0.039    none
========  ===============  ===============  =========  =======  ==============

The link_clk skew includes the SRAM clock pins, which the tree clocks 0.4 to
0.5 ns ahead of the registers at the slow corner.

With the top read without parasitics (``SIGNOFF_TOP_SPEF_DIR=none``), flat
timing ran in 9 s and failed on the placed top, whose clock nets have no tree
yet:

=====  ===============  =========  ==========  ========  ==========
mode   corner           setup WNS  setup TNS   hold WNS  hold TNS
=====  ===============  =========  ==========  ========  ==========
func   slow_1p08V_125C  -8.611     -1159.105   -12.862   -24482.249
func   fast_1p32V_m40C  -1.366     -5.104      -5.695    -11295.354
mbist  slow_1p08V_125C  -8.611     -1166.490   -12.862   -23688.032
mbist  fast_1p32V_m40C  -1.366     -5.104      -5.695    -10965.289
shift  slow_1p08V_125C  1.639      0.000       -12.862   -13523.685
shift  fast_1p32V_m40C  5.358      0.000       -5.695    -6104.834
=====  ===============  =========  ==========  ========  ==========

Bad inputs
----------

Each script was run once on an input that it must reject. The netlists were
edited copies outside the repository.

============  ====================================  ==============================
script        bad input                             what it reported
============  ====================================  ==============================
latency       one more register on all 40 bits of   ``lane 5: pin to deskew write
              physical lane 5 ahead of its lane     9 cycles``, ``pin to deskew
              input register, in the top netlist;   write differs between lanes:
              the bench still passed, because the   [8, 9]``, FAIL
              deskew took up the extra word
scan_shift    CLK of one emu_clk chain flop tied    ``chain 1: 906 flops, pattern
              to 0                                  out after no consistent number
                                                    of cycles``, FAIL
reset_x       RESET_B of the partition's            ``u_link0.smp_valid is unknown
              ``smp_valid`` register tied to 1      at 82.87 ns`` and the same in
                                                    the other three, FAIL
power         the full-load dump given as the       ``idle standard-cell power is
              idle dump                             100.0% of full load, limit
                                                    15%``, FAIL
mbist         A_BIST_DIN[5] of the lane 2 deskew    ``mbist_fail is 1``, fail bit
              SRAM tied to 0 in the partition       of lane 2 in all four
                                                    partitions, FAIL
physical      the top's final database, which does  ``jrx_top: database
              not exist yet                         build/jrx_top/final.odb is
                                                    missing``, FAIL
flat_timing   the sign-off run's older partition    ``456 parasitic nets do not
              extraction with the newer netlist     match the netlists`` in every
                                                    mode and corner, FAIL
clock_slew    a copy of the top constraints with    ``miss: the constraints limit
              ``set_max_transition 0.15             clock-pin slew, and this
              -clock_path [all_clocks]``            script has no measurement of
                                                    it``, FAIL
============  ====================================  ==============================

A missing simulator and a missing timer each ended their script with ``the
simulator did not start`` or ``the timing session did not start`` and a
non-zero exit.

Open and unchecked
------------------

- No final top netlist, database or parasitics exist, so flat timing and the
  top's skew fail, and the power and latency figures rest on the placed top.
  The scripts switch to ``final.v`` of each level once it is written, and
  read the parasitics of the sign-off runs under ``build/signoff/``.
- ``make signoff`` was not run with the real build targets or the two
  sign-off runs, which would have rebuilt the other levels' stages while
  their flows were being changed.
- The reset check watches only the control outputs. With the reset of the
  top's ``sync_released`` register tied off it still passed, because every
  link is disabled after reset and ``sync_n`` then does not depend on it.
- Flat timing sets the partition's own link_clk to ring_clk bound on the
  partition's registers by hand. A new exception in the partition's
  constraints needs the same line in ``scripts/signoff/flat_timing.tcl``.
- The release path was measured in one workload run with the testbench's
  lane map, and the lane path counted as the fewest register stages, so a
  slower parallel path inside a lane is not reported.
- The gate-level runs have no delays, so they show function and cycle
  counts only. Power counts no glitches.
- ``physical`` reports figures and fails only when it cannot read a level,
  since the specification gives no skew or insertion limit.
