001 Link partition flow on a stub
=================================

The flow ran from synthesis to detailed placement on a private stub of
``jrx_link`` with the real port list, four ``jrx_sram_2p`` instances and
about 1,300 registers, before the partition's RTL was in the working tree.
The run decided the structure of the power grid and the form of the
asynchronous and static input constraints.

Power grid
----------

With Metal1 rails, TopMetal1 straps and Metal5 straps in one core grid, the
grid generator stopped on every Metal5 strap::

  [WARNING PDN-0178] Remaining channel (4.8000, 26.2400) - (268.8000, 41.8000) on Metal1 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

The channel covered five rails around each Metal5 strap, whatever the
strap's width (0.8, 1.6 and 3.2 um) and offset, also with the strap
midway between two rails, where the Metal1 to TopMetal1 via stacks clear it
by 0.67 um. Without Metal5 in the core grid the via stacks were built on
every rail. The core grid now holds the rails and the TopMetal1 straps, the
flow draws the Metal5 straps midway between rails by odb, clear of the SRAMs
and their halos, and a second pass over the existing wires joins them to
TopMetal1.

With a 10 um halo on the SRAM grid, its straps were cut off from the core::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with 0 cell and 8 block pins.

The halo took the core's TopMetal1 straps off the SRAMs, and the SRAM
grid's own TopMetal1 straps, placed from the macro's edge, did not meet
them. The SRAM grid now has a zero halo and Metal5 straps alone, and the
core's TopMetal1 straps run over the SRAMs. Both supplies then passed
``check_power_grid`` with no cut-off part.

Constraints
-----------

In ``mbist`` mode, where ``scan_en`` is free, every scan enable pin was an
unconstrained endpoint (1,316 of them), and in ``shift`` mode the first
stage of the BIST mode synchronizer was one too. A max delay from a port
without an input delay starts no path, and an input delay without a clock
did not either (STA-9736). The resets and the static test pins now have an
input delay of 0 on their clock, which only starts the paths, with the max
delay and the hold false path as before. Afterwards no mode had an
unconstrained endpoint.

=================================  ======  ======
figure                             before  after
=================================  ======  ======
grid built                         no      yes
unconstrained endpoints, mbist     1,316   0
unconstrained endpoints, shift     1       0
=================================  ======  ======

Not checked: the stub's timing says nothing about the partition, and no
figure of this run is carried into the documents.
