# Link partition global placement

source flow/jrx_link/setup.tcl
source flow/common/sync_cluster.tcl

global_placement -timing_driven -density $placement(density)

# Bring the stages of each synchronizer together, ahead of the stitching by location.
cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)

save_stage
