041 Release 1.5: five port faults mended, both levels laid out again
===================================================================

Release 1.4.1 showed five faults at its ports (design review, rows L22 to
L26). Commit 1133b73 mends them in the RTL, and the testbench gained a test
for each of the four that a simulation shows. Both levels were then laid out
by `make route-top THREADS=4` in a new working build, from synthesis on,
in 18 min for both. The same build's `make signoff THREADS=4
SIGNOFF_RUN="signoff run -j 8 --record"` at commit added06 wrote
runs/signoff.csv (commit b4493cb).

Final DEF files: partition fe850187, top 6d57ca6d.

Tests against release 1.4.1's RTL
---------------------------------

Each new test was run on release 1.4.1's RTL before the mend and on the
mended RTL. On 1.4.1, in the simulator and in the sign-off command's bench:

::

  stale_ilas:   BENCH FAIL ... model: unexpected set 42 of segment 3 (D = 16, links 1111,
                zeroed 0000): c0 a799/7b02 ... c5 bcbf/b680 ...
                STATUS: hop 0 register 20 reads 1c, expected 08 (mask 6f)
                (12 of 18 writes at offsets 3 to 6, 5 of 20 losses at 14 to 18 cycles)
  sysref_copy:  one-shot, SYSREF edge at r + 2: sync_n rose at 36756, 52 cycles after the
                SYSREF edge at 36704, off the LMFC phase it sets at K = 30 (t + 4 + 15n)
  fill_span:    ring_rst_n at release count 2: FILL_SPAN 00, expected 01
                link_rst_n with the links disabled at release count 2: FILL_SPAN 01, expected 00
  sysref_reset: SYSREF high at the end of link_rst_n, pulses every 32 cycles from 48 cycles
                after link_rst_n rose: STATUS 30, expected 10   (7 of 8 phases)

On the mended RTL all twelve runs pass at both levels. Each test joins an
existing run, since the sign-off command's design check refused a thirteenth
("13 runs (at most 12)").

The reset domain check (scripts/reset_domains.py) ran on release 1.4.1's
synthesized top and failed:

::

  u_reader           -> u_sample_port      emu_clk    link_rst_n                 5382
  u_reader           -> u_sample_port      emu_clk    u_link_control.flush       5382
  u_reader           -> u_emu_clock        emu_clk    link_rst_n                    3
  u_reader           -> u_emu_clock        emu_clk    u_link_control.flush          3
  u_writer           -> u_writer           link_clk   emu_rst_n                    27
  reset domains: FAIL, 10797 violations

On the mended top it passes with 30,792 paths judged. The two new
synchronizers of the pointer reset are listed as first stages, not judged.

The flush and resets runs then failed on the mended RTL, once each, with a
set that followed `link_rst_n` by 190 ns:

::

  resets: link_rst_n alone, 0.684 ns after a set
  BENCH FAIL at 6753.397 ns: model: unexpected set 13 of segment 1 (D = 16, ...)

The reader now takes the reset through a synchronizer, so a set that it had
read before the second `emu_clk` edge may still be loaded, whole. The
interface specification states it, and the bench's model allows one more
stale set after a flush or link reset (three against two).

Layout
------

=====================================  ==================  ==================
figure                                 release 1.4.1       release 1.5
=====================================  ==================  ==================
partition setup, hold (sign-off)       +1.605, +0.150 ns   +1.586, +0.148 ns
top setup, hold (sign-off)             +0.259, +0.134 ns   +0.228, +0.137 ns
flat setup func / mbist / shift        +0.259 / +0.402 /   +0.227 / +0.227 /
                                       +0.630 ns           +0.776 ns
top `link_clk`, `emu_clk`, `ring_clk`  0.149, 0.057,       0.158, 0.058,
spread                                 0.016 ns            0.040 ns
partition `link_clk` spread            0.164 ns            0.138 ns
crossing SRAM leads (flow)             0.483 to 0.519 ns   0.465 to 0.508 ns
partition SRAM leads (flow)            0.49 to 0.50 ns     0.495 to 0.522 ns
hold cells at SRAM inputs              367, 363            363, 393
port buffers, farthest                 15.24, 12.90 um     11.88, 9.96 um
synchronizer stages, farthest          18.96, 9.48 um      12.30, 9.96 um
standard cells at full load            148.66 mW           148.11 mW
=====================================  ==================  ==================

The partition's `link_sync_n` went on the west edge at y = 629.16 um, the
next place at the edge's pitch, and every other pin kept its place: the
frozen check against release 1.3's DEF passed with that pin excepted.

The top's final global route left 7 gcell edges one track over their
adjusted capacity, all with free tracks ("7 gcell edges exceed the adjusted
capacity by 7 tracks; all have free tracks"), against 1 in release 1.4.1.
Detailed routing and sign-off's routing check are clean.

Sign-off in the working build
-----------------------------

::

  FAIL  sdc          35 of 39 items passed, 220 s
        fail input_delay/func: link_sync_n: no [[timing.port]] gives input_ns (the SDC has
          [0.1, 1.5] ns against the mean clock arrival at slow_1p08V_125C)
  SIGNOFF FAIL jrx_link (not signed off): 29 passed; failed: sdc
  FAIL  levels       0 of 1 items passed, 0 s
        fail jrx_link: build/signoff/jrx_link/report.json says FAIL
  SIGNOFF FAIL jrx_top (not signed off): 31 passed; failed: levels
  summary: 11 passed, 2 failed, 1 with no limit to check

The partition's configuration gave no input budget for the new pin; commit
38deb1d gives it restart's, and `--only sdc` then passed 39 of 39. The top
failed only on the partition's verdict. Every project script passed, the
reset domain check included, and the faults check planted all four faults
and saw the bench fail on each (4 of 4, 205 s).

CI on commit 8a801fe failed two of five checks: the floorplan check knew
only the pin lists that the frozen pins come from ("port link_sync_n has no
designed side"), and the early sign-off of the partition failed on the same
budget. Commit added06 adds the new pin's list to the check; CI then passed
5 of 5.

Mutants
-------

The changed RTL moved the draw. The top's testbench alone catches 27 of 30
and 19 of 20, the partition's 29 of 30 and 19 of 20. The top's new survivor,
mutant 16, holds `u_pointer_reset.write_clear` at 0 only where it reaches
the writer's `link_off` flags: in the mutant netlist the writer's other
clears come from the uninverted net. Holding the whole of `write_clear` at 0
in the RTL failed six of the twelve runs (`model: unexpected set 38 of
segment 2` in the flush run). Review row L27 argues that no port shows the
mutant.

Not run
-------

Density and the stricter antenna deck; `make correlation`; flow seeds.
