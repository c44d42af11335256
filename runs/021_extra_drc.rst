021 The kit's extra DRC rules on both levels
============================================

The top's whole sign-off leaves the kit's extra DRC rules out, since they
run on one core and take most of an hour on this die, and `--release` leaves
them out of any block of over 10,000 cells. They ran twice on the top's GDS
with ``signoff run signoff/extra/jrx_top.toml --only drc``, a configuration of
its own that sets ``extra_rules = true`` and otherwise reads the same files
as the whole run, so that the locked run is unchanged. The partition's whole
runs include the extra rules, because the partition's configuration leaves
them on, and every such run (runs 011, 019 and 022) ran 862 rules with no
marker.

=====================  ===========================  ========  ==============
GDS                    rules                        markers   time
=====================  ===========================  ========  ==============
run 014's top, at      862, extra rules in six      0         23 min at -j 4
commit 94e23c3         decks                        counted
release top, run 022,  862, extra rules in one      0         48 min at -j 2
commit bc5518e         deck
=====================  ===========================  ========  ==============

::

  PASS  drc          3 of 3 items passed, 2895 s
        note: black boxes, not checked inside: jrx_link (passed in build/signoff/jrx_link/report.json)
        note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
        note: density was not checked

On run 014's GDS one marker of rule M2.d (Metal2 area of at least
0.144 um2) lay at (355.575, 213.835) to (355.785, 214.125) um, 0.38 um inside
the outline of `u_link0` under its pin `lane_data[15]`. The command counts no
marker inside a black box, and the partition's own run has no M2.d marker,
so it was a piece of Metal2 that the top's wiring left at the pin. The
release GDS has no marker of any rule, that one included. Its cause was not
traced further, since the layout that had it is gone.

Not checked: the kit's density rules (no fill is drawn), and the stricter
antenna deck for a hardened block's pins.
