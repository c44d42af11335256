018 Power figures
=================

The power figures were made again on the final netlists behind the two
passing sign-off runs (``build/jrx_link/final.v`` and
``build/jrx_top/final.v``), with the top's typical parasitics from run 014
(``build/signoff_top/parasitics``) and the partition's from run 011
(``build/signoff/jrx_link/parasitics``). Both targets ran at ``THREADS=4``::

  make THREADS=4 SIGNOFF_TOP_SPEF_DIR=build/signoff_top/parasitics signoff-power
  make THREADS=4 SIGNOFF_TOP_SPEF_DIR=build/signoff_top/parasitics signoff-power_glitch

No layout was rebuilt. Make reran only the gate-level bench runs, whose
scripts and bench were newer than their dumps. The default
``SIGNOFF_TOP_SPEF_DIR`` names ``build/signoff/jrx_top/parasitics``, which
this build lacks, so the variable must be given as above.

Method
------

``signoff-power`` works as before: the bench tests ``workload``, ``idle``
and ``one_link`` run on the netlists without cell or wire delays, and the
timer reads each dump at the typical corner with the SRAM's Liberty power.
The report now marks what each figure rests on and lists the clock tree of
the idle case. The three analyses run one after another, so that only the
timer's own threads are busy.

``signoff-power_glitch`` adds a second activity source for full load. The
timer writes a delay file of the flat top at the typical corner from the
sign-off parasitics, with the constraints' derates taken off. The simulator
annotates it on every cell and wire and runs the ``workload`` test over the
same window as the zero-delay run, 8547.6 to 33547.6 ns (25.0 us). The
window was not shortened and nothing was scaled. The simulator's path delays
filter a pulse narrower than a cell's delay at that cell, and every pulse
that passes counts as a full transition in the timer.

The first delayed run failed on the ring::

  BENCH FAIL at 665.598 ns: ring: ring_dout 02 where 80 entered six cycles earlier (byte 0 of a packet, expected b0)

The bench drives every input at its clock's edge on the port, so with the
tree's delay the input registers took the new byte one cycle early. The
constraints count each input delay from a register near the tree's mean
arrival. The delay file therefore moves the wires of each clocked input by
its clock's mean arrival (link_clk 1.609 ns, emu_clk 1.070 ns, ring_clk
1.108 ns), which sets each input at its minimum input delay of 0. This moved
662 wires of 662 inputs. The clocks, resets and test pins stay as they are,
and the 156 wires into output ports, which reach only the bench, are left
out. The bench then passed with the same window, 496 sets checked and 873
ring bytes checked, as in the zero-delay run.

An earlier try took the timer's delay file as written by default, whose
typical field is empty. The simulator counted every cell and path as applied
but ran without delays (1,498,145 empty values). The delay file now carries
typical values, and its script fails on any delay without one.

Figures
-------

===============================  =========  ==========  =========================
figure                           run 015    this run    rests on
===============================  =========  ==========  =========================
full load, zero delay            296.77 mW  296.77 mW   typical corner, zero
                                                        delay, SRAM Liberty
full load, cell and wire delays  not made   303.41 mW   typical corner, SRAM
                                                        Liberty
idle standard cells              8.21 mW    8.21 mW     typical corner, zero
                                                        delay
idle standard-cell share         5.2%       5.2%        typical corner, zero
                                                        delay (limit 15%)
one-link total                   82.62 mW   82.62 mW    typical corner, zero
                                                        delay, SRAM Liberty
one-link total share             27.8%      27.8%       typical corner, zero
                                                        delay, SRAM Liberty
                                                        (limit 40%)
===============================  =========  ==========  =========================

The limits are judged on the zero-delay figures, since idle and one link
were run without delays. The delays add 2.2% to full load, mostly in the
logic and at the register inputs:

==============  ==========  ==============  ======
group           zero delay  cell and wire   change
                mW          delays mW
==============  ==========  ==============  ======
Sequential      86.14       89.11           +3.4%
Combinational   46.10       50.00           +8.5%
Clock           26.36       26.36           0.0%
SRAMs           138.18      137.94          -0.2%
total           296.77      303.41          +2.2%
==============  ==========  ==============  ======

From ``build/signoff_scripts/power_glitch.rpt``::

  case               cells mW   SRAMs mW   total mW  annotated  estimate
  workload             158.60     138.18     296.77     100.0%  T Z S
  idle                   8.21       0.00       8.22     100.0%  T Z S
  one_link              48.02      34.60      82.62     100.0%  T Z S
  workload, delays     165.47     137.94     303.41     100.0%  T S
  full load with cell and wire delays, glitches counted: 303.41 mW, +2.2% on the zero-delay total, standard cells +4.3%, T S
  power: PASS

Clock tree in idle
------------------

In idle the clock gates close link_clk to the partitions and lanes and
emu_clk to its domain. The tree buffers ahead of the gates keep toggling,
and so does the whole ring_clk tree, which has no gate. The timer takes the
activity of every pin ahead of a gate from the clock's definition and that
of every pin behind a gate from the dump. The tree cells listed add up to
the Clock group of 3.691 mW, which is part of the idle standard-cell figure
of 8.21 mW.

============  ===============================  ========  =======  =====
clock         where                            toggling  mW       still
============  ===============================  ========  =======  =====
link_clk      top, ahead of the gates          215       3.027    397
link_clk      partitions, behind the gates     0         0.000    1492
emu_clk       top, ahead of the emu gate       12        0.068    147
ring_clk      top                              47        0.197    0
ring_clk      partitions                       140       0.356    0
buffer_b_clk  top, port B of the buffers       0         0.000    7
============  ===============================  ========  =======  =====

The 22 closed gates on running trees draw 0.043 mW at their clock pins. Most
of the rest of the idle figure is the registers' own clock pins (Sequential,
4.36 mW).

Run times
---------

===========================================  ================
step                                         time
===========================================  ================
``signoff-power``, three analyses            297 s
delay file, timer and rewrite                about 2 min
delayed bench run and dumped run (3093 MB)   47 s and 172 s
four analyses of ``signoff-power_glitch``    160, 72, 56 and
                                             478 s
``signoff-power_glitch`` in all              1102 s
===========================================  ================

Failed or unchecked
-------------------

- Idle and one link were not run with delays, so their shares with glitches
  counted are not known.
- Timing checks are off in the delayed run. With them on, the run still
  passed and reported 911,440 violations. Of these, 911,322 are holds on the
  20 SRAMs at the model's own 1 ns limit, because the delay file's
  conditioned SRAM checks find no match in the model. The other 118 are
  setups on 118 registers, all in the first 6 ns of the run.
- The SRAMs' BIST clock paths keep the model's 1 ns delay (40 paths). That
  clock is still in func.
- The latency probe samples the SRAM write data mid-cycle, which with delays
  is still settling (the second write's data differs). The latency check
  uses the zero-delay run alone.
- The inputs move by the mean arrival of their clock, not by the arrival at
  the register that the constraints name, and the resets are not moved.
- ``signoff-power_glitch`` is not one of the checks that ``make signoff``
  runs, and the tools' README does not yet list it.
- Each new check was seen to fail once on a bad input: a delay file with a
  misnamed instance (``took 4 of 5 cells of the delays``), a delay without
  its typical value, missing top parasitics, a delayed run with another
  window, and a clock-tree list short of one row (``the clock-tree cells add
  up to 0.664 mW, the Clock group to 3.691 mW``).
