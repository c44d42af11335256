# Top level global route

set stage_corners {slow fast}
set stage_modes {func mbist shift capture}
set clock_tree_built 1
source flow/jrx_top/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put a diode beside each input of a partition and beside each gate that a partition drives,
# because the router's check judges the wires across a partition's edge by its abstract alone.
# The diodes go in before the first route, so that the router plans the wires to the pins around
# them. Added after the repairs, they had crowded the last gcells before the west pins (x 324 to
# 331 um), where the incremental route left a few gcell edges over.
set diode_master [[ord::get_db] findMaster $routing(antenna_diode)]
set diodes 0
set diode_of {}
proc add_diode {key net x y} {
  global block diode_master diodes diode_of
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set diode_of $key $diode
  incr diodes
}

# Return 1 if the diode recorded for a pin or gate still stands on its net.
proc has_diode {key net} {
  global diode_of
  if {![dict exists $diode_of $key]} {
    return 0
  }
  expr {[[[dict get $diode_of $key] findITerm A] getNet] eq $net}
}

# Choose the place of each input pin's diode, taking the distances of routing(diode_offsets) in
# turn along each edge from south to north.
set diode_site {}
foreach name $macros(partitions) {
  set partition [$block findInst $name]
  set box [$partition getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge_pins {}
  foreach iterm [$partition getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set side [expr {[$pin xMin] < $middle_x ? "west" : "east"}]
      lappend edge_pins [list [expr {([$pin yMin] + [$pin yMax]) / 2}] $side $name/[[$iterm getMTerm] getName]]
    }
  }
  set turn {west 0 east 0}
  foreach entry [lsort -integer -index 0 $edge_pins] {
    lassign $entry y side key
    set offset [lindex $routing(diode_offsets) [expr {[dict get $turn $side] % [llength $routing(diode_offsets)]}]]
    dict incr turn $side
    if {$side eq "west"} {
      set x [expr {[$box xMin] - round($offset * $dbu)}]
    } else {
      set x [expr {[$box xMax] + round($offset * $dbu)}]
    }
    dict set diode_site $key [list $x $y]
  }
}

# Add the partitions' diodes that are missing: a pin's diode must share the pin's net, and a
# driven gate's diode must share the gate's input net with no buffer between them.
proc add_partition_diodes {} {
  global block macros routing diodes diode_site
  set before $diodes
  foreach name $macros(partitions) {
    set partition [$block findInst $name]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set key $name/[[$iterm getMTerm] getName]
        if {![has_diode $key $net]} {
          add_diode $key $net {*}[dict get $diode_site $key]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock]
              || [[$inst getMaster] getName] eq $routing(antenna_diode)} {
            continue
          }
          set key [$inst getName]/[[$load getMTerm] getName]
          if {[has_diode $key $net]} {
            continue
          }
          lassign [$inst getLocation] x y
          add_diode $key $net $x $y
        }
      }
    }
  }
  expr {$diodes - $before}
}

# place the partitions' diodes
puts "route: [add_partition_diodes] diodes at the partitions' pins and loads"
global_connect
cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
detailed_placement
check_placement -verbose

# A route that ends without overflow writes no congestion report, so each full route starts
# from an empty one.
set congestion_report $::env(FLOW_OUTPUT)_congestion.rpt
close [open $congestion_report w]

# route on Metal1 to Metal5 with room kept on the lower layers
set_routing_layers -signal $routing(bottom_layer)-$routing(top_layer)
foreach {layers adjustment} $routing(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $congestion_report

# repair on the global routes
estimate_parasitics -global_routing
report_stage_timing
repair_design -slew_margin $placement(slew_margin) -cap_margin $placement(cap_margin) -case_ports
repair_timing -setup_margin $repair(setup_margin) -hold_margin $repair(hold_margin) -skip_pin_swap

# Add a diode where a repair buffer now stands between a diode and its pin or gate, and legalize.
puts "route: [add_partition_diodes] diodes added after the repairs, $diodes in all"
global_connect
detailed_placement
check_placement -verbose

# Route the whole design again. The repairs route their new nets without moving others, which
# had left about 200 tracks of overflow, and an incremental route, which moves only the nets
# around each overflow, had kept a few gcell edges over where the cells stand densest.
close [open $congestion_report w]
global_route -verbose -congestion_report_file $congestion_report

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
fix_port_buffers

save_stage
