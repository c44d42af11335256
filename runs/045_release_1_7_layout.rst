045 Release 1.7: fill span taken over the links of the release, top laid out again
==================================================================================

Release 1.6 took FILL_SPAN and ALIGN_ERROR six link cycles after the
release from the fill copies masked by the link enables as they stood
then. A LINK_ENABLE write or `ring_rst_n` whose disable reached the link
domain at the release edge or up to three edges after it took its links out
of the comparison (design review, row L32). Commit 8995325 keeps the
enables that the release takes in a register of `jrx_link_control` and
masks the fills with it. The change lies in the top's logic alone.

Tests against release 1.6's RTL
-------------------------------

The new test `span_disable` joins the align and fill span run
(`+test=align+fill_span+span_disable`, commits 62533c3 and b32c871). At
K = 16 and RELEASE_DELAY = 8 it releases links 0 and 3 with a span of 2,
then restarts links 0, 1 and 3 with one lane of link 1 five words late, a
span of 5, and disables every link by a LINK_ENABLE write (30 trials), link
1 alone by a write (30) or every link by `ring_rst_n` (10, one at each of
ten link edges) around the release. The edge at which each link's enable
falls is read from `sync_n`; the release edge, a multiple of K/2 after
`sync_n` rose, from the writes that disable every link. On release 1.6's
`jrx_link_control`, in the simulator:

::

  [531438.3 ns] span_disable: the release is 120 edges after sync_n rose
  BENCH FAIL at 531438.258 ns: span_disable: LINK_ENABLE write, every link, enables fell 121 edges
    after sync_n rose (release at 120): STATUS 18, FILL_SPAN 00, expected released 1, ALIGN_ERROR 1,
    FILL_SPAN 05
  BENCH FAIL at 531438.258 ns: span_disable: LINK_ENABLE write, link 1, enables fell 120 edges after
    sync_n rose (release at 120): STATUS 18, FILL_SPAN 02, expected released 1, ALIGN_ERROR 1,
    FILL_SPAN 05
  BENCH FAIL at 531438.258 ns: span_disable: ring_rst_n, enables fell 123 edges after sync_n rose
    (release at 120): STATUS 18, FILL_SPAN 00, expected released 1, ALIGN_ERROR 1, FILL_SPAN 05
  BENCH FAIL (20 errors)

Every trial whose enables fell from the release edge to three edges after
it fails there: 10 writes that disable every link (8, 1, 0 and 1 at the
edges r to r + 3), 6 that disable link 1 (1, 1, 4 and 0) and 4 `ring_rst_n`
pulses (one at each). With the mend all 70 trials pass, and the twelve
runs pass in the simulator. Sign-off's `faults` check plants the old mask
from tests/faults/span_release_links.patch (`signoff run ... --only
bench,faults` on the working build: bench 17 of 17, faults 6 of 6).

Layout
------

`make gds-top THREADS=4` in the working build at the RTL of commit
8995325, in 17 min 12 s. Synthesis of the partition gave the same netlist
as release 1.6's, so none of its layout stages ran again and its final DEF
is release 1.6's (f839fb01). Synthesis of the top gave 19,783 cells (19,766
in release 1.6), 19,775 as sign-off counts them.

The flow's own timing at the end of the top's routed repair (eco stage):

::

  mode  corner  setup before  setup after  hold before  hold after
  func  slow    +0.650        +0.657       +0.215       +0.397
  func  fast    +2.513        +2.507       +0.028       +0.132

The routed repair inserted 560 hold buffers. The top's global route ends
with one gcell edge one track over its adjusted capacity, with free tracks
(`GRT-9010`), and detailed routing and the antenna check are clean. Final
DEF of the top: de3ef65b.

Record run
----------

`signoff run signoff/jrx_top.toml -j 10 --record` on this build ended
`SIGNOFF FAIL` with lvs and levels failed: the partition's GDS had been
streamed again (same layout, new file), and no run of the partition had
judged it. Its slack figures stand: setup +0.655 ns
(`u_lane_input.g_lane[12].lane_word[36]` to
`u_crossbar.g_link[0].g_lane[1].lane_word[36]`), hold +0.130 ns. Its power
figure (51.95 mW) left out the partitions, whose power the top takes from
their report. `signoff run signoff/jrx_link.toml -j 12 --release` then
judged the partition's GDS (`SIGNOFF PASS jrx_link: 31 passed`, 12 min 32 s),
and `signoff run signoff/jrx_top.toml -j 8 --record --only power` wrote the
top's power figure again: 233.20 mW, each partition counted with the
45.31 mW of its own run (release 1.6: 233.00 mW). runs/signoff.csv holds
this record.

<img src="jrx_top_route.png" width="300" alt="routed top level of release 1.7">
