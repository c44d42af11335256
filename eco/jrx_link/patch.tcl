# Link partition functional ECO: patch, place and route

set stage_corners {slow fast}
set stage_modes {func mbist shift}
set clock_tree_built 1
source flow/jrx_link/setup.tcl
source eco/common.tcl
source eco/scan.tcl
source $::env(ECO_HOOK)
source eco/jrx_link/config.tcl

# keep the released layout's cells and places
set block [ord::get_db_block]
set released [layout_cells $block]
puts "eco: released layout holds [dict size $released] cells"
set handle [open $::env(FLOW_OUTPUT)_released.dict w]
puts $handle $released
close $handle

# open a session of edits, and take on the patched netlist
remove_fillers
set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)
set pins_before [net_pins $block]
global_route -start_incremental
eco_take_netlist $::env(ECO_NETLIST)

# make the new flops scan flops
set scan_report [open $::env(FLOW_OUTPUT)_scan.rpt w]
set new_flops [swap_new_flops $block $released $scan_report]

# place only the new cells, with the released ones locked where they stand
set statuses [lock_cells $block $released]
global_placement -skip_initial_place -timing_driven -density $eco(place_density)
detailed_placement
unlock_cells $block $statuses
check_placement -verbose
global_connect
attach_new_registers $block $released $cts(cluster_size)

# stitch them into the link_clk chain
stitch_new_flops $block $new_flops link_clk $scan_report
close $scan_report

# route the touched nets
destroy_changed_wires $block $released $pins_before
global_route -end_incremental
detailed_route -bottom_routing_layer $routing(bottom_layer) -top_routing_layer $routing(top_layer) \
  -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1
check_antennas

report_change $block $released $::env(FLOW_OUTPUT)_change.rpt
save_stage 1
