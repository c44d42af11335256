042 Release 1.5: sign-off from a clean checkout, release checks and hand-off
============================================================================

One `make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8"` ran on a fresh
clone of commit f56b070, whose build inputs are release 1.5's commit
b4493cb (the commits between change documents and run records only), with
an empty build folder and an empty home. It took 128 min 41 s, beside the
release checks and the extra DRC below in the working build:

::

  SIGNOFF PASS jrx_link: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS jrx_top: 32 passed; not applicable: lock, rebuilt
  PASS  faults       4 of 4 items passed, 293 s
  PASS  record       23 of 23 items passed, 0 s
  summary: 13 passed, 0 failed, 1 with no limit to check

Both final DEF files equal run 041's: partition fe850187, top 6d57ca6d.
The record check passed at both levels against the figures of run 041.
The build's release target rebuilt release 1.3 by sha1 (f69d40ad,
14405c43). Every project script passed, among them:

::

  reset domains: pass, 3398 flip-flops and 30792 paths checked
  limits: pin to deskew write 8 cycles and release to buffer write 9 cycles (word 0 at 8), equal on all lanes
  port_buffers: jrx_top, 824 port buffers, 3 clock ports left out, largest distance 9.96 um (lane_data[397]),
    pin centre to buffer outline, Manhattan, 0 over 16.00 um, 0 ports without a buffer

The latency script counts the fewest register stages from a lane pin to
the deskew SRAM. A word's first bit takes one stage more (README, Open
items).

Release checks
--------------

On the working build, at the same build inputs and with the same final DEF
files:

::

  signoff run signoff/jrx_link.toml --release   SIGNOFF PASS jrx_link: 31 passed (26 min 4 s)
  signoff run signoff/jrx_top.toml --release    SIGNOFF PASS jrx_top: 33 passed (47 min 24 s)
  signoff run signoff/extra/jrx_top.toml --only drc   stopped after 3 h 56 min, no verdict

The first `--release` of the partition failed its frozen check, since the
working build had not yet built release 1.3 ("there is no file
build/release-1.3/tree/build/jrx_link/final.def"); the top's first run was
stopped for the same reason. `make release-1.3` then rebuilt it by sha1 in
10 min 35 s, and both runs above followed.

With the testbench alone the release draw's mutants were caught 29 of 30
and 19 of 20 at the partition (survivors 22 and 92), and 27 of 30 and 19
of 20 at the top (survivors 16, 23 and 29, and 106 of the control draw).

The kit's extra DRC rules gave no result. The sign-off command ran the
kit's standard tables (wells, front and back end), which ended in 61 min
with no marker, and beside them the extra deck, flat and on one thread,
which had not ended 3 h 51 min after it started, at 22 GB. Run 040's
whole extra DRC on release 1.4.1's top took 17 min 35 s. The run was
stopped to land the release. The report that the stopped run left
holds no marker, but it is not a result, and the extra rules stand as not
run on release 1.5 (README, Open items). The cause was not found.

Hand-off
--------

`make check-handoff` in the clean tree, after its sign-off, first stopped
the partition's LEF row on the plan's pin table ("unparsed words in the
plan's Partition pin table: ... north of them all"), 90 checks with 1
failed. Commit 0e036df names `link_sync_n` in the table in the words the
check reads; the documents are the only change. Run again on that commit:

::

  handoff: jrx_top liberty/func/slow: pass, read and linked; 296 arcs of 37 ports, worst gap +18.7 ps
    (output ring_dout[0] ring_clk 0.3294:0.3 rise max)
  handoff: jrx_top slack/func/slow: pass, setup 0.2282 against 0.2282 ns (+0.0 ps), hold 0.4104 against
    0.4104 ns (+0.0 ps), 0 drivers without parasitics, 504 unconnected outputs, 12 s
  handoff: 92 checks, 0 failed, report build/release/handoff/check_handoff.rpt   (15 min 28 s)

Every slack row equals sign-off's, and the largest gap of a Liberty arc of
the top, at any mode and corner, is +18.7 ps.

Figures
-------

As run 041, on the same final DEF files, read here from this run's reports:

=====================================  =======================================
figure                                 release 1.5
=====================================  =======================================
partition setup, hold (sign-off)       +1.586, +0.148 ns
top setup, hold (sign-off)             +0.228, +0.137 ns
flat setup func / mbist / shift,       +0.227 / +0.227 / +0.776 / +0.776 ns;
capture; hold                          hold +0.138 ns
standard cells at full load            148.11 mW (total 286.28 mW; 295.00 mW
                                       with typical delays)
idle, one link                         3.9% (5.83 mW), 27.1% (77.57 mW)
static IR drop                         partition VDD 0.08%, VSS 0.06%; top
                                       VDD 1.13%, VSS 1.09%
port buffers, farthest                 top 9.96 um
=====================================  =======================================

The top's IR drop rose from 1.01% and 1.00% (run 040) to 1.13% and 1.09%,
within the 1.3% limit. Its cause was not traced.

Not run
-------

The kit's extra DRC rules to the end (above); density and the stricter
antenna deck; `make correlation`; flow seeds.
