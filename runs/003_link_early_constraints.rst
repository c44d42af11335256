003 Early sign-off of the link partition constraints
====================================================

The placed DEF of run 002 went through ``signoff run --early`` with a
configuration outside the repository that names the three modes and the
partition's port budgets. The run judges the constraints in every mode and
corner, with ideal clocks.

The first run failed two checks. The port items failed because that
configuration had no port entries yet. The exceptions check found two that
match no path in any mode::

  fail paths: 2 of 14 exceptions match no path in any mode: set_max_delay at sdc/jrx_link.sdc:147, set_false_path at sdc/jrx_link.sdc:149

Both were the bound from ``ring_clk`` to ``link_clk`` and its hold false
path. The partition reads no ``ring_clk`` register in the ``link_clk``
domain: the ring registers only read link state, through ``jrx_sync`` or
as values held while a synchronized flag is 1. The two lines were removed.
With port entries equal to the budgets of the constraints, the second run
ended ``SIGNOFF PARTIAL`` with lock, constrained, exceptions and sdc passed
(30 of 30 sdc items).

==========================  ==============  ==============
port group                  input ns        output ns
                            (min, max)      (min, max)
==========================  ==============  ==============
lanes, strobes, restart     0.1, 1.5
``mf_cycles``,              0.1, 3.0
``decimation``
link state, samples, BIST                   0.0, 3.5
ring                        0.1, 10.0       0.0, 10.0
scan chain 0                0.1, 1.875      0.0, 1.875
                            (10.0 shift)    (10.0 shift)
scan chain 1                0.1, 10.0       0.0, 10.0
==========================  ==============  ==============

Every port is driven by ``sg13g2_buf_2`` and loaded with 20 fF.

=================================  ======  =====
figure                             before  after
=================================  ======  =====
exceptions matching no path        2       0
sdc items passed                   18      30
=================================  ======  =====

Not judged by an early run: slack, clock latencies, reference pins and
what a port delay counts from, since the clocks are ideal.
