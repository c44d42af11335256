# SHADDOCK-JRX

SHADDOCK-JRX is the JESD204B subclass-1 receive side of a converter-to-emulator
chip in IHP SG13G2. It takes sixteen 5.333 Gb/s lanes as 40-bit coded words on
a 133.3 MHz link clock, recovers four links of four lanes from quad 16-bit
266.7 MSPS converters, aligns them to SYSREF, keeps one sample in D and
delivers 256-bit sample sets as 128-bit valid/ready beats on a 50 MHz
emulator clock. A byte-wide register ring on a 25 MHz clock configures it.
The top level `jrx_top` holds the lane crossbar, SYSREF capture, the LMFC
counter, the release logic and four 256x32 crossing buffers, and places the
hardened link partition `jrx_link` four times.

<img src="runs/jrx_top_route.png" width="240" alt="routed top level">

## Status

The RTL is frozen at commit 186b411. Later RTL changes need a reason from a
report, a review or a failing test.

Both levels pass their whole sign-off runs: the partition `jrx_link` ended
`SIGNOFF PASS` with 28 checks (run 011), and the top `jrx_top` ended
`SIGNOFF PASS` with 30 checks (run 014), and signoff/pending is empty. The two
runs and the project's own checks were made one by one, not yet in one
`make signoff` from a clean checkout, so the design is not yet declared
signed off. Two targets of the flow are still missed at the top: its global
route leaves 35 single gcell edges one track over (detailed routing is clean),
and two crossing SRAM ports lead their registers by less than the planned
0.5 ns (run 014). The project's own checks below ran on the final netlists
unless a row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, slow corner, OCV 5% | 0 ns or more | partition +1.689 ns, top +0.328 ns; flat across the hierarchy +0.327 ns (func, mbist), +0.630 ns (shift) | sign-off runs 011 and 014; flat timing script, run 015 |
| hold, slow and fast | 0 ns or more | partition +0.119 ns, top +0.127 ns; flat +0.117 ns | runs 011, 014 and 015 |
| lane pin to deskew write | at most 8, equal | 8 on all 16 lanes | latency script |
| release to crossing-buffer write | at most 9, equal | 9 on all 16 lanes (word 0 at 8) | latency script |
| sample sets at D = 16 | 16.6 a microsecond or more | 16.672 | testbench run `+test=workload` |
| idle standard-cell power | at most 15% of full load | 5.2% (8.21 of 158.60 mW), an estimate | power script |
| one-link total power | at most 40% of full load | 27.8% of 296.77 mW, an estimate | power script |
| static IR drop, partition | at most 0.3% | 0.088% | partition sign-off, run 008 |
| static IR drop, top | at most 1.3% | VDD 1.031%, VSS 1.131% | top sign-off run 014 |
| memory BIST, 20 macros | pass | pass, 67,597 cycles, every macro's ports | BIST script |
| scan shift, 11 chains | pass | pass, chains of 2370, 906, 191 and 4 x (2200, 204) flops | scan script |
| control outputs after reset | known | known after each reset | four-state script |
| partition cells | 15,000 planned, 30,000 ceiling | 13,799 (14,488 with buffers and ties) | first synthesis at 186b411 |
| top's own cells, LANE_REACH = 16 | 16,000 planned, 32,000 ceiling | 15,950 (19,398 with buffers, ties and macros) | first synthesis at 186b411 |
| utilization | partition 54% at the start | partition 53.9% at the floorplan, 59.4% routed; top 66.0% | runs 002, 015 |
| mutants caught | 85% and 70% | partition 29/30 and 19/20, top 27/30 and 18/20 | sign-off, CI |
| coverage, lines and branches | 90% | partition 100% and 100%, top 99.8% and 99.6% | sign-off, CI |

The power figures are estimates: they use the typical corner, activity from a
gate-level run without cell delays, and the SRAM's Liberty power.

Open items are listed in signoff/pending, each with its figure; the list is empty at run 014.

## Documents

| document | content |
|---|---|
| doc/plan.rst | the plan: structure, pipeline, floorplan, clocking, resets, budgets |
| doc/interface.rst | ports, registers, ring protocol and what is seen at them |
| doc/design_review.rst | the review table and what covers each finding |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
| tools/README.rst | the tools behind synthesis, layout, simulation and equivalence, with their versions |

## Building and testing

The project needs the tools named in tools/README.rst, the IHP SG13G2 kit in
`$PDK_ROOT`, the flow scripts' platform files in `$FLOW_HOME`, Verilator,
KLayout, OpenROAD, and the machine's sign-off command `signoff`, which judges
both levels. Only `SIGNOFF PASS` from that command is signed off.

The test command, which CI runs, is:

    make ci

It runs the testbench with its coverage and mutants at both levels through the
sign-off command, the partition's flow through placement with its timing,
floorplan, scan and equivalence checks, and the early sign-off of both placed
levels, and ends with a count of passed and failed checks.

| target | builds |
|---|---|
| `make place-link`, `make place-top` | each level to detailed placement |
| `make route-link gds-link views-link` | the partition to GDS and its views |
| `make gds-top views-top` | the top to GDS and its views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make signoff` | both levels, the sign-off command at each level, and the project's own checks |

Build outputs go to `build/`, which you can make a link to a larger disk.
