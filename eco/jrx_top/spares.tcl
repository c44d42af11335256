# Top spare cells: placement and routing

set clock_tree_built 1
source flow/jrx_top/setup.tcl
source eco/common.tcl
source flow/common/spares.tcl
source eco/jrx_top/config.tcl

# keep the released layout's cells and places
set block [ord::get_db_block]
set released [layout_cells $block]
puts "spares: released layout holds [dict size $released] cells"
set handle [open $::env(FLOW_OUTPUT)_released.dict w]
puts $handle $released
close $handle

# open a session of edits
remove_fillers
set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)
foreach {layers adjustment} $routing(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set pins_before [net_pins $block]
global_route -start_incremental

# create the groups and legalize them into the free sites, with every released cell locked
set spare_cells [create_spare_groups $block flow/common/spare_group.txt $spares(regions) $spares(tie_cell) \
  $spares(most_loads)]
set statuses [lock_cells $block $released]
detailed_placement
unlock_cells $block $statuses
check_placement -verbose
global_connect
report_spare_groups $block $::env(FLOW_OUTPUT)_spares.rpt

# route the tie nets
destroy_changed_wires $block $released $pins_before
global_route -end_incremental
detailed_route -bottom_routing_layer $routing(bottom_layer) -top_routing_layer $routing(top_layer) \
  -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1
check_antennas

report_change $block $released $::env(FLOW_OUTPUT)_change.rpt
save_stage 1
