# Top level routed timing repair

set stage_corners {slow fast}
set stage_modes {func mbist shift}
set clock_tree_built 1
source flow/jrx_top/setup.tcl

# time every mode and corner on extracted wires
read_extraction $stage_corners
report_stage_timing
lassign [worst_slacks] setup_slack hold_slack

# Repair what the extracted wires leave, with the cells that stay locked in place, then route
# the changed nets again.
if {$setup_slack < $repair(eco_setup_margin) || $hold_slack < $repair(eco_hold_margin)} {
  puts [format "eco: setup %.3f ns and hold %.3f ns, repairing" $setup_slack $hold_slack]
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  global_route -start_incremental
  repair_timing -setup_margin $repair(eco_setup_margin) -hold_margin $repair(eco_hold_margin) -skip_pin_swap
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)
  detailed_route -bottom_routing_layer $routing(bottom_layer) -top_routing_layer $routing(top_layer) \
    -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1
  check_antennas
  read_extraction $stage_corners
  report_stage_timing
} else {
  puts [format "eco: setup %.3f ns and hold %.3f ns, nothing to repair" $setup_slack $hold_slack]
}
report_tree_spread {link_clk emu_clk ring_clk}

save_stage
