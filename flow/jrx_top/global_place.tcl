# Top level global placement

source flow/jrx_top/setup.tcl
source flow/jrx_top/regions.tcl

# Place by wire length and routability, not by timing. The timing-driven mode buffers nets on
# its own, and its buffers join no fence, so they crowd the free space and hold the overflow
# above its target. The routability mode spreads the cells at the partitions' pin edges and at
# the clock root, where the global route overflowed.
global_placement -density $placement(density) -routability_driven

# Bring the stages of each synchronizer together, ahead of the stitching by location.
cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)

save_stage
