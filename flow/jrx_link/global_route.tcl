# Link partition global route

set stage_corners {slow fast}
set stage_modes {func mbist shift capture}
set clock_tree_built 1
source flow/jrx_link/setup.tcl
source flow/common/sram_clock.tcl
source flow/common/sync_cluster.tcl

# route on Metal1 to Metal5 with room kept on the lower layers
set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)
foreach {layers adjustment} $routing(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose

# repair on the global routes
estimate_parasitics -global_routing
report_stage_timing
repair_design
repair_timing -setup_margin $repair(setup_margin) -hold_margin $repair(hold_margin)

# trim the SRAM feeds again, since the repair moves the registers' mean
trim_sram_feeds $macros(master) link_clk $cts(sram_lead) $cts(trim_cells) $cts(feed_cells)

# legalize with the synchronizer stages together, and route the changed nets again
cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Add diodes where a net breaks the antenna rule, and route their nets again.
repair_antennas $routing(antenna_diode) -ratio_margin $routing(antenna_margin)
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental
check_antennas

estimate_parasitics -global_routing
report_stage_timing
report_tree_spread {link_clk ring_clk}
report_sram_leads $macros(master) link_clk

save_stage
