# Link partition routed timing repair

set stage_corners {slow fast}
set stage_modes {func mbist shift capture}
set clock_tree_built 1
source flow/jrx_link/setup.tcl
source flow/common/sram_clock.tcl
source flow/common/sync_cluster.tcl

# time every mode and corner on extracted wires
read_extraction $stage_corners
report_stage_timing
lassign [worst_slacks] setup_slack hold_slack
set leads [report_sram_leads $macros(master) link_clk]
set lead_error [tcl::mathfunc::max {*}[lmap {name lead} $leads { expr {abs($lead - $cts(sram_lead))} }]]

# Trim the SRAM feeds on the extracted wires and repair what they leave, then legalize and route
# the changed nets again.
if {$setup_slack < $repair(eco_setup_margin) || $hold_slack < $repair(eco_hold_margin)
    || $lead_error > $cts(sram_lead_tolerance)} {
  puts [format "eco: setup %.3f ns, hold %.3f ns and SRAM leads %.3f ns off, repairing" \
    $setup_slack $hold_slack $lead_error]
  trim_sram_feeds $macros(master) link_clk $cts(sram_lead) $cts(trim_cells) $cts(feed_cells)
  repair_timing -setup_margin $repair(eco_setup_margin) -hold_margin $repair(eco_hold_margin)
  cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
  detailed_placement
  check_placement -verbose
  global_connect
  set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer $routing(bottom_layer) -top_routing_layer $routing(top_layer) \
    -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1
  check_antennas
  read_extraction $stage_corners
  report_stage_timing
} else {
  puts [format "eco: setup %.3f ns, hold %.3f ns and SRAM leads within %.3f ns, nothing to repair" \
    $setup_slack $hold_slack $lead_error]
}
report_tree_spread {link_clk ring_clk}
report_sram_leads $macros(master) link_clk

save_stage
