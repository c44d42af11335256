# Top level routed timing repair

set stage_corners {slow fast}
set stage_modes {func mbist shift capture}
set clock_tree_built 1
source flow/jrx_top/setup.tcl

# time every mode and corner on extracted wires
read_extraction $stage_corners
report_stage_timing
lassign [worst_slacks] setup_slack hold_slack

# The test inputs are constant in every mode, so the timer gives the nets behind their gates no
# slew, while sign-off judges those slews all the same. Their slews and loads are counted and
# repaired with the constants lifted, which are then read again.
proc lift_test_constants {} {
  global stage_modes placement
  foreach mode $stage_modes {
    set_mode $mode
    unset_case_analysis [get_ports $placement(static_inputs)]
  }
}
lift_test_constants
with_output_to_variable slews {report_check_types -max_slew -max_capacitance -violators}
set electrical [regexp -all -line {\(VIOLATED\)} $slews]
read_constraints $stage_modes

# Balance the clock leaves on the extracted wires, which put them up to 0.25 ns from where the
# estimates of the tree stage had them, and repair what those wires leave, slews and loads first,
# then legalize and route the changed nets again. The setup repair's new buffers can drive long
# wires, so the slews and loads are repaired again after it.
set lead_error [crossing_lead_error $cts(routed_sram_lead)]
if {$setup_slack < $repair(eco_setup_margin) || $hold_slack < $repair(eco_hold_margin) || $electrical
    || [routed_spread link_clk] > $cts(balance_spread) || $lead_error > $cts(routed_sram_lead_tolerance)} {
  puts [format "eco: setup %.3f ns, hold %.3f ns and %d slew or load violations, repairing" \
    $setup_slack $hold_slack $electrical]
  global_route -start_incremental
  foreach clock {link_clk emu_clk} {
    balance_routed_leaves $clock $cts(balance_buffer) $cts(balance_buffers) $cts(balance_slew) \
      $cts(balance_tolerance) $cts(balance_step) \
      $cts(balance_quantile) [partition_latencies $clock]
  }

  # Trim the crossing SRAMs' feeds to their lead on the balanced tree, ahead of the hold repair.
  set lead_error [trim_crossing_feeds $cts(routed_sram_lead) $cts(trim_cells) $cts(feed_cells)]
  puts [format "clocks: crossing SRAM leads within %.3f ns of %.2f ns" $lead_error $cts(routed_sram_lead)]
  repair_design -slew_margin $placement(slew_margin) -cap_margin $placement(cap_margin) -case_ports
  repair_timing -setup_margin [expr {$repair(eco_setup_margin) + $repair(eco_setup_guard)}] \
    -hold_margin $repair(eco_hold_margin) -skip_pin_swap
  repair_design -slew_margin $placement(slew_margin) -cap_margin $placement(cap_margin) -case_ports
  cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
  detailed_placement

  # Repair the slews and loads again, since legalizing the new buffers moves their neighbours
  # and can stretch the static test pins' nets, and once more with the test constants lifted: an
  # inverter of the setup repair had driven 0.41 pF of clock gate test enables at 2.64 ns.
  repair_design -slew_margin $placement(slew_margin) -cap_margin $placement(cap_margin) -case_ports
  lift_test_constants
  repair_design -slew_margin $placement(slew_margin) -cap_margin $placement(cap_margin) -case_ports
  read_constraints $stage_modes
  cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)
  detailed_route -bottom_routing_layer $routing(bottom_layer) -top_routing_layer $routing(top_layer) \
    -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1
  check_antennas
  read_extraction $stage_corners
  report_stage_timing
  lift_test_constants
  with_output_to_variable slews {report_check_types -max_slew -max_capacitance -violators}
  puts "eco: [regexp -all -line {\(VIOLATED\)} $slews] slew or load violations left, test constants lifted"
  read_constraints $stage_modes
} else {
  puts [format "eco: setup %.3f ns and hold %.3f ns with no slew or load violation, nothing to repair" \
    $setup_slack $hold_slack]
}
report_tree_spread {link_clk emu_clk ring_clk}
report_sram_leads
fix_port_buffers

save_stage
