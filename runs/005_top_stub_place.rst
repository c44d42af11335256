005 Top-level floorplan and placement on a stand-in partition
=============================================================

The top's flow was first run on the top RTL with a private stand-in for the
partition's views: a register-only ``jrx_link`` of 1700.16 x 786.24 um,
placed once, from which ``flow/abstract`` wrote the LEF and the three timing
views. These views are not committed. The run decided the shape of the
fences and of the global placement, and took about 15 s from synthesis to
detailed placement on 4 threads.

West column in one fence
------------------------

With the west column as one fence of 340 x 3285 um, the crossbar's mux
trees gathered in the middle of the column, beside ``u_link1`` and
``u_link2``. Each 16:1 mux reads lanes from all four partitions, so the
placer put it at the centre of its inputs, and all four links' muxes
ended up in one crowded band. The worst crossbar path then ran from
``u_lane_input.g_lane[0]`` to ``u_crossbar.g_link[3].g_lane[3]`` at -3.91 ns,
with a lane register driving 0.45 pF at a slew of 2.6 ns.

The column was cut at the middle of each channel into one fence a link.
Each fence is seeded with its link's lane registers, crossbar registers,
clock gate and distribution registers, and every cell takes the fence of
the registers it drives. The mux trees of link k now sit beside partition
k, and no crossbar endpoint was among the failing paths of the next run.

Timing-driven global placement
------------------------------

The timing-driven global placement added its own buffers, 31,792 um2 of
them, which join no fence. They crowded the free space (the east column
and the channels), and the overflow stayed at 0.249 against the target of
0.10 for over 3,000 iterations. Global placement now runs by wire length
alone and reached 0.097 in 163 iterations; the repair at the detailed
placement stage buffers the long nets.

=====================================  ===============  ===============
figure                                 before           after
=====================================  ===============  ===============
crossbar worst slack, func             -3.91 ns         met
global placement overflow              0.249            0.097
global placement iterations            3,078            163
=====================================  ===============  ===============

Not checked in this run: routing, the clock tree and hold, which come
later in the flow.
