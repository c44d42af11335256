031 Power of release 1.3 at full load
=====================================

Release 1.3 draws 306.37 mW at full load at the typical corner: 168.19 mW in standard cells
(Sequential 86.38, Combinational 53.61, Clock 28.20) and 138.18 mW in the 20 SRAM macros. The
next release must take 10% (16.8 mW) off the standard cells. This run splits the standard-cell
figure by level, RTL unit, clock branch and register bank, so that you can see where clock gates
on seldom-loaded registers can save power before any RTL is changed.

The figures come from ``make power-breakdown`` (``scripts/power/breakdown.py`` and
``breakdown.tcl``) on the clean build of release 1.3. The timer reads both final netlists, the
typical-corner SPEF of each level (the partition's once for each of ``u_link0`` to ``u_link3``),
``sdc/jrx_top.sdc`` of the release commit in func mode and the zero-delay dump of the bench test
``workload`` (8547.6 ns to 33547.6 ns, 3333 cycles of ``link_clk``, 1250 of ``emu_clk``, 624 of
``ring_clk``). It lists the power of every leaf cell. Its group sums equal the sign-off report's
to the last digit, and every pin (412998) carries activity from the dump.

How the power is split
----------------------

Registers and macros belong to the unit of their RTL instance path, with generate indices folded
to ``[*]``. Every other cell, clock buffers and clock gates included, is given to the unit that
most of the registers and macros reached forward from its outputs belong to. The walk goes through
other such cells and counts each endpoint once. Partition inputs count as the endpoint
``(partition inputs)`` in the top. Cells that tie between units or reach only ports go to
``(ports)``. The units of each level add up to its groups within 0.5%, and the script fails
otherwise.

A register bank is an RTL vector, named without its bit index and cell suffix. The change share is
the share of the clock's rising edges at which any bit of the vector changes, read exactly from
the dump, because the run has no delays. For a plain register it is a lower bound of the load
share, which is 100% while its clock runs. For an enable register (``$_DFFE_``) it is a lower
bound of the share of cycles its enable is set. The share is averaged over the vectors of a bank,
weighted by bits.

Results
-------

Power by level (mW):

==============  ==========  =============  =====  ======  ==============  ======
Level           Sequential  Combinational  Clock  SRAM    Standard cells  Total
==============  ==========  =============  =====  ======  ==============  ======
Top             21.08       25.35          11.77  8.44    58.20           66.64
Each partition  16.33       7.06           4.11   32.43   27.50           59.94
Partitions      65.31       28.26          16.43  129.74  110.00          239.74
Whole           86.38       53.61          28.20  138.18  168.20          306.37
==============  ==========  =============  =====  ======  ==============  ======

Biggest units of the top (mW):

==================================  =========  ==========  =============  =====  =====
Unit                                Registers  Sequential  Combinational  Clock  Total
==================================  =========  ==========  =============  =====  =====
u_crossbar.g_link[*].g_lane[*]      640        7.12        20.16          2.48   29.75
u_lane_input.g_lane[*]              640        6.78        2.95           2.82   12.55
g_buffer[*].u_buffer (SRAM 8.44)    0          0.00        0.50           1.50   10.44
u_writer.g_sample_bus[*]            264        1.36        0.68           1.38   3.43
u_sample_port                       518        1.32        0.47           0.69   2.49
u_regs                              274        1.16        0.04           0.77   1.97
u_link_control                      169        1.04        0.03           0.52   1.59
u_reader                            355        0.85        0.10           0.35   1.30
u_mbist                             346        0.52        0.00           0.47   0.99
u_writer                            82         0.41        0.03           0.31   0.74
==================================  =========  ==========  =============  =====  =====

Biggest units of the partition, four instances together (mW):

==================================  =========  ==========  =============  =====  ======
Unit                                Registers  Sequential  Combinational  Clock  Total
==================================  =========  ==========  =============  =====  ======
g_lane[*].u_deskew.u_sram           0          0.00        1.11           0.14   131.00
g_lane[*].u_lane_rx.u_align         2208       20.49       15.40          5.38   41.27
g_lane[*].u_lane_rx.u_decode        720        6.47        6.58           1.47   14.52
own registers of jrx_link           1012       8.11        1.39           1.35   10.85
g_lane[*].u_deskew                  1096       7.78        0.27           2.00   10.05
g_lane[*].u_lane_rx.u_descrambler   768        7.33        1.07           1.38   9.78
g_lane[*].u_lane_rx.u_ilas          544        3.48        1.72           0.90   6.11
u_demap                             520        4.80        0.00           0.50   5.30
u_decimator                         468        2.67        0.39           0.78   3.84
u_mbist                             1384       2.59        0.00           0.80   3.39
==================================  =========  ==========  =============  =====  ======

The macros of ``g_lane[*].u_deskew.u_sram`` take 129.74 mW of its total.

Clock tree
----------

A clock-tree cell is gated when its input comes, through tree buffers and inverters, from a clock
gate (``sg13g2_slgcp_1``), also across the partition boundary. The timer's activity origin agrees
for every gated and free-running cell (``clock`` ahead of a gate, ``vcd`` behind one).

============  ============  =====  =====
Level         Branch        Cells  mW
============  ============  =====  =====
Top           free-running  282    3.22
Top           gated         677    8.38
Top           clock gates   22     0.12
Top           port-B muxes  11     0.05
Partitions    free-running  160    0.33
Partitions    gated         1428   16.09
Partitions    clock gates   4      0.01
============  ============  =====  =====

Note that the partitions' gated tree hangs off the top's link gates (``g_link_gate[*]``), which
pulsed on every cycle of the window, as did the lane gates of ``u_lane_input`` and the gate of
``u_emu_clock``. Only the five MBIST capture gates stayed shut. The existing gates therefore save
nothing at full load.

The registers' own clock-pin power stays inside Sequential. The timer gives internal power per
cell only, not per pin, so it could not be split out.

Register banks
--------------

The 25 biggest banks (partition banks summed over the four instances, all on ``link_clk`` at
133.3 MHz except where noted):

==========  ==========================================  ====  ==  =====  =========
Level       Bank                                        Bits  E   mW     Changed %
==========  ==========================================  ====  ==  =====  =========
partition   g_lane[*].u_lane_rx.u_align.history[*]      1280      12.47  100.00
top         u_crossbar.g_link[*].g_lane[*].lane_word    640       7.12   100.00
top         u_lane_input.g_lane[*].lane_word            640       6.78   100.00
partition   g_lane[*].u_lane_rx.u_align.code_groups     640       6.23   100.00
partition   lane_words                                  640       6.06   100.00
partition   g_lane[*].u_lane_rx.u_decode.octets         512       5.14   100.00
partition   g_lane[*].u_lane_rx.u_descrambler.data      512       4.90   100.00
partition   g_lane[*].u_deskew.read_data                512       4.07   100.00
partition   u_demap.second_samples                      256       2.43   100.00
partition   g_lane[*].u_lane_rx.u_descrambler.history   240       2.33   99.99
partition   u_demap.first_samples                       256       2.32   100.00
partition   u_decimator.kept_samples                    256   E   1.33   12.48
top         u_writer.g_sample_bus[*].data_q             256   E   1.31   12.48
partition   smp_data                                    256       1.30   12.48
partition   g_lane[*].u_lane_rx.u_align.comma_found     160       0.97   1.71
partition   g_lane[*].u_deskew.read_address             128   E   0.92   100.00
partition   g_lane[*].u_deskew.write_address            128   E   0.86   100.00
partition   g_lane[*].u_lane_rx.u_ilas.checksum         128   E   0.79   0.00
partition   g_lane[*].u_lane_rx.u_ilas.fchk             128   E   0.78   0.00
partition   g_lane[*].u_deskew.fill                     128       0.76   0.00
partition   g_lane[*].u_deskew.fill_at_release          128   E   0.74   0.00
partition   u_mbist.data_q                              128   E   0.73   0.00
top         u_sample_port.staging (emu_clk, 50 MHz)     256   E   0.59   33.36
partition   g_lane[*].u_lane_rx.u_ilas.word             64    E   0.55   100.00
partition   g_lane[*].u_lane_rx.u_ilas.lid              80    E   0.47   0.00
==========  ==========================================  ====  ==  =====  =========

Every bank above is behind a clock gate that pulsed on 100% of its cycles, except the 512-bit
MBIST capture banks, whose gate never pulsed.

Power of the banks by change share (mW, bits in parentheses, spare flops left out):

==========  ========  ============  ==========  ============
Level       Clock     Under 1%      1 to 20%    Over 20%
==========  ========  ============  ==========  ============
Partitions  link_clk  11.25 (2812)  4.17 (760)  48.97 (5260)
Partitions  ring_clk  0.85 (784)    0.00 (0)    0.07 (32)
Top         link_clk  2.88 (734)    1.75 (347)  13.97 (1289)
Top         emu_clk   0.43 (188)    0.00 (0)    1.81 (718)
Top         ring_clk  0.19 (175)    0.00 (0)    0.03 (16)
==========  ========  ============  ==========  ============

Banks that changed on fewer than 1% of cycles take 15.60 mW together, and those between 1% and 20%
take 5.92 mW. A gate saves only part of this, mainly the clock-pin and local tree power, which
this run does not separate.

Commands
--------

The run reads the constraints of release 1.3 itself (commit d03bfa2),
because those of release 1.4 name registers that release 1.3 lacks and stop
on a pattern that matches no pin::

    git show d03bfa2:sdc/jrx_top.sdc > /var/cache/jrx/power_baseline_sdc/jrx_top.sdc
    B=<clean build of d03bfa2>
    make power-breakdown THREADS=4 BUILD=$B \
      POWER_NETLISTS="$B/jrx_link/final.v $B/release/jrx_top/final.v" \
      POWER_TOP_SPEF=$B/signoff/jrx_top/parasitics/typ_1p20V_25C.spef \
      POWER_LINK_SPEF=$B/signoff/jrx_link/parasitics/typ_1p20V_25C.spef \
      POWER_SDC=/var/cache/jrx/power_baseline_sdc/jrx_top.sdc \
      POWER_VCD=$B/signoff_scripts/power/workload.vcd POWER_OUT=<folder>

The build is run 030's. It took 2 min 55 s on a quiet machine, and 4 min 24 s in a second run beside other timing sessions, which gave the same report. The
report is ``breakdown.rpt`` in the output folder, next to the timer's cell
list (``cells.txt``) and log.

The script was seen to fail on a netlist of the partition cut off after
80000 lines::

    FAIL power breakdown: /tmp/pb_bad/jrx_link_truncated.v: no complete module (truncated netlist?)

and on a dump of another design::

    FAIL dump identifier not found for net root_delay_g_link_gate0_... of top

Not measured
------------

The dump has no delays, so glitch power is left out. Only the typical corner was analysed. The
registers' clock-pin power could not be separated from the rest of Sequential. The change shares
are lower bounds of load and enable shares, not the shares themselves. Partition units are summed
over the four instances, whose totals differ by at most 0.01 mW.
