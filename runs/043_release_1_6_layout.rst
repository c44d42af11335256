043 Release 1.6: crossing-buffer copies cleared, lane latency 8, both levels laid out again
===========================================================================================

Release 1.5 showed two faults against the requirements and the interface
specification (design review, rows L28 and L29). With the reader idle and
`emu_clk` stopped across a restart's flush, the reader kept its synchronized
copy of the writer's pointer and delivered sets of the earlier stream again.
And a word's first bit reached the deskew SRAM 9 link cycles after the pin
word that held it, against 8. Commit 15683b8 clears each crossing-buffer
side's copies of the other side's state with its own clear, and commits
3adc88b and 5f37fae cut every word one pin word earlier and count the lane
latency on every bit's path. Both levels were then laid out by
`make gds-top views-top THREADS=4` in the working build at commit 73520cb,
from synthesis on, in 31 min for both with their views.

Final DEF files: partition f839fb01, top e61518ec. The clean checkout of
run 044 gave the same files.

Tests against release 1.5's RTL
-------------------------------

The new test `stopped_flush` joins the flush run. It restarts the links
eight times with the port idle and `emu_clk` stopped from before the
restart until after it, at D = 16 and 31, and runs the clock again 200 ns
and 1 us after the restart, at the release and 3 us after it. On release
1.5's reader and writer, in the simulator:

::

  [29996.7 ns] stopped_flush: trial 2, D = 16, links 1111, clock runs again 1 us after the restart
  BENCH FAIL at 31515.341 ns: model: unexpected set 57 of segment 4 (D = 31, links 1111,
  zeroed 0000): c0 5e28/eaa2 c1 ca1a/0176 c2 8cf2/6491 c3 271b/b4c3 ...
  (trials 2 to 7 fail, 950 errors; trials 0 and 1, whose clock runs again within
  the flush, pass)

With the copies cleared every trial passes, and the twelve runs and the three
SYSREF runs pass in the simulator at both levels.

The latency script on the synthesized netlists of both levels, with a
gate-level workload run for the release path:

::

  release 1.5's aligner:  lane 0  16  older 9  newer 8  fed by 2  word0 8  word1 9  same  MISS
                          miss: lane N: pin to deskew write through the history register 9 cycles
                          latency: FAIL
  release 1.6's aligner:  lane 0  16  older 8  newer 7  fed by 2  word0 8  word1 9  same  pass
                          latency: PASS

The fewest-stages count of release 1.5's script gives 7 on the new design
and would have failed it. The align test's overflow rounds, which run at
RELEASE_DELAY = 15 and K = 32 outside the specification's limits, had
relied on the old lane depth to fill the fullest lane to 254, and now aim
at 254 by delaying every lane.

Layout
------

The flow's own timing at the end of its routed repair (eco stage):

::

  level      mode  corner  setup before  setup after  hold before  hold after
  jrx_link   func  slow    +1.533        +1.525       +0.326       +0.326
  jrx_link   func  fast                  +3.252       +0.030       +0.153
  jrx_top    func  slow    +0.340        +0.295       +0.044       +0.426
  jrx_top    func  fast                  +2.475       +0.025       +0.140

The top's global route ends with one gcell edge one track over its adjusted
capacity, with free tracks (`GRT-9010`), and detailed routing is clean at
both levels. Synthesis gives the partition 16,781 cells with buffers and
ties, 137 fewer than release 1.5's, since the aligner keeps one history
word and not two.

An earlier layout of the top alone, with release 1.5's partition, was made
to try the new synchronizers in the flow and in the crossings check before
the aligner changed: the crossings check passed 19 of 19 items on it. It is
not part of the release.
