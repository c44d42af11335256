020 Top global route and SRAM clock leads
=========================================

Run 014 started the top's detailed routing with 35 tracks of global-route
overflow on 31 gcell edges, and two crossing SRAM ports led their registers
by less than the planned 0.5 ns. Each idea below was judged at global route
or at the tree stage, and the layouts that came through were routed and
timed with ``signoff run --only slack,electrical,clocks`` and ``--only
power,ir``. The partition and its views were those of run 019.

Overflow
--------

The router's congestion report and the estimated congestion map (first
picture below, run 014) put the overflow in two places. Most edges lay in
the gcell column beside the halo at the partitions' pin edges
(x = 338.4 to 360.0 um), where the wires to the partitions' Metal3 pins turn
and the cells' own pins had taken the Metal2 tracks. With a 12 um placement
keep-out beside each pin edge the global route still overflowed by 28
tracks, now on the Metal4 straps of the west column (x = 14 to 43 and 187
to 216 um). There the via stacks from every rail up to the strap were as
wide as the strap, four cuts, and each took about four Metal2 and Metal3
tracks. Stacks two cuts wide cleared them, but raised the VSS drop from
1.131% to 1.289%. Two-cut stacks under twice as many straps overflowed on
Metal2 and Metal4 (3 tracks). Three-cut stacks under every fourth strap
keep the drop and leave one track over on one edge.

.. image:: jrx_top_congestion_014.png
   :width: 250
   :alt: estimated congestion of the west column in run 014, overflowed gcells outlined

.. image:: jrx_top_congestion.png
   :width: 250
   :alt: estimated congestion of the west column in this run, overflowed gcell outlined

Both pictures are made by ``make picture-congestion-top``
(scripts/congestion_picture.tcl) from the global route's DEF and congestion
report. The first comes from run 014's layout at commit 94e23c3, the second
from step h below.

SRAM clock leads
----------------

The tree builder had moved every root gate towards its registers: the link
root gates to the partitions' edges and the emulator root gate 760 um from
its pin into the SRAM band, with a buffered trunk ahead of each. The gates
are now fixed beside their pins before the trees are built. With the gates
there, port B in ``func`` still led by -0.21 to +0.07 ns, because the clock
mux (0.2 ns), the feed's buffer and the way from the gate took as long as
the emulator's whole tree, and port A of the SRAM farthest from the link
gates (over 3 mm) led by 0.17 to 0.20 ns. A chain of buffers behind each
root gate, 0.8 ns behind the emulator gate and 0.4 ns behind each link gate,
now delays the registers, and the feeds leave ahead of the chains. The tree
builder balances the ungated registers against them. Each feed takes the
latest net that is early enough and is trimmed by small buffers, over three
rounds of measured leads, and the feed chains use ``sg13g2_buf_16`` 300 um
apart. The tree stage aims at 0.55 ns, since the routed wires took 0.05 to
0.1 ns of the lead.

Runs
----

=====  ===============================  ==============  ===========  ==========  ==============  ===========
step   change                           overflow,       IR drop      setup,      SRAM leads      hold cells
                                        first route     VDD, VSS     hold (ns)   (ns)            on SRAM
                                        and at end (1)  (%)                                      inputs
=====  ===============================  ==============  ===========  ==========  ==============  ===========
014    (run 014)                        35 / 31         1.031,       +0.328,     A 0.29-0.55,    249,
                                                        1.131        +0.127      B -0.19-0.74    2348 um2
a      pin keep-out                     28 / not run    not run      not run     not run         not run
b      two-cut stacks, gates fixed,     0 / 1           not run      not run     B func -0.21    not run
       trimmed feeds                                                             to +0.07
c      0.8 ns behind the emulator gate  0 / 0           not run      not run     B func 0.44 to  not run
                                                                                 0.58, A 0.20
d      0.4 ns behind the link gates     0 / 1           1.080,       +0.344,     0.40 to 0.60    171,
                                                        1.289        +0.116      (tree stage)    1629 um2
e      two-cut stacks, twice as many    3 / 3           not run      not run     not used        not run
f      three-cut stacks                 1 / 1           1.076,       +0.560,     0.32 to 0.64    283,
                                                        1.124        +0.109                      2656 um2
g      aim 0.55 ns                      1 / 1           1.041,       +0.355,     0.44 to 0.62    246,
                                                        1.156        +0.109                      2246 um2
h      hold kept to 0.1 ns on           1 / 1           1.040,       +0.349,     0.44 to 0.62    264,
       extracted wires                                  1.174        +0.131                      2417 um2
=====  ===============================  ==============  ===========  ==========  ==============  ===========

(1) tracks over the adjusted capacity at the end of the first global route,
and at the end of the stage, after the diodes beside the partitions' pins and
the antenna repair. The leads of f, g and h are read on the extracted wires
of the repair stage, those of b to d at the tree stage. The hold cells are the
repair's hold buffers in series ahead of the crossing SRAMs' inputs, counted
by scripts/sram_hold_cells.py.

Result
------

Step h is the flow as committed. Its sign-off timing, with the partition's
views, gave::

  PASS  electrical   28 of 28 items passed
  PASS  slack        69 of 69 items passed
  PASS  clocks       33 of 33 items passed
  figures: period_ns=7.5 setup_slack_ns=0.34938 hold_slack_ns=0.13054
  PASS  ir           2 of 2 items passed
    drop/VDD 1.0403 % (at most 1.3), 12.5 mV at fanout6050 (331.17, 1368.19)
    drop/VSS 1.1742 % (at most 1.3), 14.1 mV at clkbuf_3_0_0__00759_ (330.197, 2045.28)

=======  ===============  ==============  ==============
mode     setup, slow      hold, slow      hold, fast
=======  ===============  ==============  ==============
func     +0.349 ns        +0.417 ns       +0.131 ns
mbist    +0.349 ns        +0.417 ns       +0.131 ns
shift    +1.060 ns        +0.417 ns       +0.131 ns
=======  ===============  ==============  ==============

On the extracted wires of the repair stage each SRAM port leads the mean
register arrival of its clock by 0.44 to 0.62 ns::

  clocks: g_buffer\[0\].u_buffer.u_macro leads by 0.527 ns at port A, by 0.533 ns at port B in func and 0.507 ns in mbist
  clocks: g_buffer\[1\].u_buffer.u_macro leads by 0.535 ns at port A, by 0.440 ns at port B in func and 0.532 ns in mbist
  clocks: g_buffer\[2\].u_buffer.u_macro leads by 0.548 ns at port A, by 0.610 ns at port B in func and 0.610 ns in mbist
  clocks: g_buffer\[3\].u_buffer.u_macro leads by 0.613 ns at port A, by 0.583 ns at port B in func and 0.617 ns in mbist

The registers' mean arrival at the slow corner moved from 2.50 to 2.77 ns on
`link_clk` and from 1.66 to 2.23 ns on `emu_clk`. The port budgets follow the
mean, and the port registers stay within 0.14 ns of it.

Worse figures and their causes
------------------------------

- The VSS drop rose from 1.131% to 1.174%. The worst point lies at the east
  end of a west-column row (330.2, 2045.3 um), beside the pin keep-out and
  118 um from the nearest rail stack, as run 014's did (339.1, 1644.7 um).
  There the three-cut stacks, a quarter fewer cuts than the strap's four,
  carry the rails' current. Two-cut stacks had given 1.289%.
- The hold cells on the SRAM inputs did not fall: 264 against 249. The SRAMs
  hold their inputs for 1.0 to 1.4 ns at the slow corner and the lead covers
  0.5 ns of it, so most inputs are still padded, and the count moved between
  171 and 283 from one layout to the next with leads alike. The repair also
  keeps 0.1 ns of hold in hand now, not 0.08 ns, which took the worst hold
  from +0.109 to +0.131 ns (a ring input register on its pin in g and h).

Open
----

- One track over the adjusted capacity is left on one gcell edge after the
  first global route and again at the end of the stage, with free tracks on
  it, against the target of none. Detailed routing ends with no violation.
  The three attempts above (keep-out, narrower stacks, and stacks under more
  straps) took it from 35 to 1, and the extra straps of step e made it worse.
- The hold cells count only the repair's hold buffers in series right ahead
  of an SRAM pin, not padding behind other buffers.
- This run did not run the whole sign-off. Run 022 does, on the same flow.
