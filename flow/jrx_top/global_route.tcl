# Top level global route

set stage_corners {slow fast}
set stage_modes {func mbist shift}
set clock_tree_built 1
source flow/jrx_top/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# route on Metal1 to Metal5 with room kept on the lower layers
set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)
foreach {layers adjustment} $routing(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $::env(FLOW_OUTPUT)_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
report_stage_timing
repair_design -slew_margin $placement(slew_margin) -cap_margin $placement(cap_margin) -case_ports
repair_timing -setup_margin $repair(setup_margin) -hold_margin $repair(hold_margin) -skip_pin_swap

# Put a diode beside each input of a partition and beside each gate that a partition drives,
# because the partition's abstract states no antenna values, so the router's check can judge
# neither the wires into the partition nor those out of it. The diodes come after the repairs,
# so that no repair buffer stands between a diode and its pin.
set diode_master [[ord::get_db] findMaster $routing(antenna_diode)]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
foreach name $macros(partitions) {
  set partition [$block findInst $name]
  set box [$partition getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$pin xMin] < $middle_x} {
        set x [expr {[$box xMin] - round($routing(diode_offset) * $dbu)}]
      } else {
        set x [expr {[$box xMax] + round($routing(diode_offset) * $dbu)}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "route: $diodes diodes at the partitions' pins and loads"

# legalize and route the changed nets again
global_connect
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
report_tree_spread {link_clk emu_clk ring_clk}

save_stage
