025 Release 1.1 sign-off from a clean checkout
==============================================

One `make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` in a fresh clone
of commit c507eb1, with an empty build folder, took 62 min 32 s. The thread
count of the layout stages is 4, as in the release 1.0 run and in run 024,
and the sign-off command used 8 cores. The clone built release 1.0 from the
history, checked it, ran the ECO, the top's GDS and the views, both sign-off
runs and every project script::

  release 1.0: build/release-1.0/tree/build/jrx_link/final.def sha1 4ccbfb983f73ffaa1c4b4872d9a18c3ff8c81436 as released
  release 1.0: build/release-1.0/tree/build/jrx_top/final.def sha1 1cfe7c6a7a40d24785bb0121d43fc6ae1d4bb743 as released
  scan: chain scan_in[0] to scan_out[0] holds 2208 flops
  eco: 2522 cells added, 13 removed, 0 resized, 0 moved, 2833 nets routed again
  unchanged: PASS
  SIGNOFF PASS jrx_link: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  summary: 10 passed, 0 failed, 1 with no limit to check

The partition's final DEF is byte for byte run 024's (sha1 9dcfdfc3), and
both levels' record checks passed against the figures that run 024 recorded
(23 of 23 items each). The partition's frozen check passed, with the 13
removed cells and the 8 new registers under its exceptions. The clone had no
locked limits beside it, so lock was not applicable there; `signoff run
--only lock` passed at both levels in the project's checkout of the same
commit. clock_slew has no limit in the constraints, so there is nothing for
its script to check, as in release 1.0.

`signoff run --release` on that build, the two levels side by side at 5
cores each: partition SIGNOFF PASS (30 checks, 12 min 44 s), top SIGNOFF PASS
(30 checks, 21 min 14 s). `make check-handoff` on that build: 50 checks, 0
failed.

==================================  ==================  ==================
figure                              release 1.0         release 1.1
                                    (run 022)           (run 025)
==================================  ==================  ==================
setup, partition / top / flat       +1.689 / +0.349 /   +0.200 / +0.349 /
                                    +0.350 ns           +0.199 ns
hold, partition / top / flat        +0.119 / +0.131 /   +0.124 / +0.131 /
                                    +0.122 ns           +0.124 ns
latency, pin / release              8 / 9, all lanes    8 / 9, all lanes
BIST, 20 macros                     67,597 cycles       67,597 cycles
scan                                2200 a partition    2208 a partition,
                                                        0 flops off chains
reset                               known               known
full load, zero delay / delays      298.79 / 305.44 mW  305.09 / 314.10 mW
idle standard-cell share            5.1%                4.9%
one-link share                      27.9%               27.8%
IR, partition / top VDD / top VSS   0.078 / 1.040 /     0.078 / 1.055 /
                                    1.174%              1.188%
utilization, partition / top        59.4% / 66.0%       61.4% / 66.0%
==================================  ==================  ==================

Every figure that moved did so with the ECO's logic in the four partitions:
the three 8b/10b checkers and two scan registers a lane draw 1.33 mW more a
partition, which raises the full-load power and the top's drop, and the new
registers' path, which starts in released cells and ends in a scan flop's
multiplexer, sets the partition's setup slack (run 024). The flat hold
figure rose with the partition's. The idle share fell because the full-load
standard-cell power rose while idle power did not.

Not run: the kit's extra DRC rules on the 1.1 top GDS (the whole run and
the release run leave them out at this size), density, and the stricter
antenna deck.
