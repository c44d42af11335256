039 Sign-off of run 038's layouts, and the static test nets' slews
=================================================================

`make signoff THREADS=4 SIGNOFF_RUN="signoff run -j 8 --record"` ran in the
working build on trial g of run 038 (commit 99ffd0e) and took 57 min 21 s.
The partition passed with its figures unchanged, since its layout is release
1.4's. The top failed one check:

::

  FAIL  electrical   33 of 37 items passed, 343 s
        fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer12848/A 2.637 ns (at most 2.507),
          rebuffer12847/A 2.579 ns (at most 2.507)
  SIGNOFF FAIL jrx_top (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, faults, record

Every project script passed: power 148.70 mW of standard cells at full load,
flat timing +0.249 ns setup and +0.136 ns hold, port buffers 12.90 um at most.

Cause
-----

`rebuffer12845`, an `sg13g2_inv_1` that the setup repair of the tree stage
had put in, drove two inverters 890 um and 1300 um away, 0.41 pF in all. The
net lies behind the OR of `scan_en` and `mbist_mode` that feeds the clock
gates' test enables, so it is constant in every mode. The flow's timer
propagates no slew through a constant net, and its repair never saw the net,
while sign-off judges every net's slew whatever the mode holds. In the router's timer on
the routed repair's database:

::

  rebuffer12845/Y slew 0.000000 0.000000          (constants held)
  rebuffer12848/A                 2.51    2.64   -0.13 (VIOLATED)   (constants lifted)
  rebuffer12845/Y                 0.30    0.41   -0.11 (VIOLATED)   (capacitance, constants lifted)

Fix
---

The routed repair now counts slews and loads, and repairs them once more, with
the case analysis of `test_mode`, `scan_en` and `mbist_mode` lifted in every
mode, and then reads the constraints again (commit b221ece). Reading them
again leaves the timing as it was (func setup +0.209 ns, hold +0.135 ns,
before and after, on the same database). Only the routed repair ran again:

::

  eco: setup 0.104 ns, hold 0.049 ns and 5 slew or load violations, repairing
  eco: 0 slew or load violations left, test constants lifted

`signoff run signoff/jrx_top.toml --only slack,electrical,clocks` on the new
layout then passed (setup +0.259 ns, hold +0.134 ns). The whole sign-off of
that layout is run 040.

The routed repair's database of run 038 and this one differ also in its hold
repair (599 cells against 669), since the repair now starts from constraints
read again. It ended at setup +0.219 ns and hold +0.135 ns on its own
extraction, `link_clk` spread 0.136 ns, and the crossing SRAM leads 0.483 to
0.519 ns.

`runs/signoff.csv` holds this run's recorded figures, taken before the fix;
run 040's figures lie within the record check's 2% of them.
