# Top level global placement

source flow/jrx_top/setup.tcl
source flow/jrx_top/regions.tcl

# Place by wire length alone. The timing-driven mode buffers nets on its own, and its buffers
# join no fence, so they crowd the free space and hold the overflow above its target.
global_placement -density $placement(density)

save_stage
