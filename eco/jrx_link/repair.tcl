# Link partition functional ECO: timing repair on the sign-off parasitics

set stage_corners {slow fast}
set stage_modes {func mbist shift}
set clock_tree_built 1
source flow/jrx_link/setup.tcl
source eco/common.tcl
source $::env(ECO_HOOK)
source eco/jrx_link/config.tcl

set block [ord::get_db_block]
set handle [open $::env(ECO_RELEASED)]
set released [read $handle]
close $handle
eco_repair_price $eco(area_per_period)

for {set round 1} {1} {incr round} {
  # time every mode and corner on the sign-off parasitics
  read_signoff_parasitics $::env(FLOW_OUTPUT)_round$round
  report_stage_timing
  lassign [worst_slacks] setup_slack hold_slack
  set limits [limit_violations]
  puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d limit violations" $round $setup_slack \
    $hold_slack $limits]
  if {$setup_slack >= $eco(setup_margin) && $hold_slack >= $eco(hold_margin) && !$limits} {
    break
  }
  if {$round > $eco(rounds)} {
    puts "eco: timing not met after $eco(rounds) rounds"
    break
  }

  # Size and buffer the new cells only, and keep every released cell locked where it stands,
  # since the repair and the router would otherwise nudge neighbours aside.
  hold_released_cells $block $released
  set statuses [lock_cells $block $released]
  set pins_before [net_pins $block]
  global_route -start_incremental
  repair_design
  repair_timing -setup_margin $eco(setup_margin) -hold_margin $eco(hold_margin)
  free_released_cells $block $released

  # legalize the new cells around the locked ones, and route what changed
  detailed_placement
  check_placement -verbose
  global_connect
  destroy_changed_wires $block $released $pins_before
  global_route -end_incremental
  detailed_route -bottom_routing_layer $routing(bottom_layer) -top_routing_layer $routing(top_layer) \
    -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas $routing(antenna_diode) -ratio_margin $routing(antenna_margin)
    detailed_route -bottom_routing_layer $routing(bottom_layer) -top_routing_layer $routing(top_layer) \
      -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1
    check_antennas
  }
  unlock_cells $block $statuses
}

report_tree_spread {link_clk ring_clk}
report_change $block $released $::env(FLOW_OUTPUT)_change.rpt
save_stage
