# Top level clock tree

set stage_corners {slow fast}
set stage_modes {func mbist shift capture}
source flow/jrx_top/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master [[ord::get_db] findMaster $macros(sram)]
set buffer_master [[ord::get_db] findMaster $cts(sram_buffer)]
set chain_master [[ord::get_db] findMaster $cts(chain_buffer)]
set trim_master [[ord::get_db] findMaster $cts(trim_buffer)]

# Lift the fences. They shaped the global placement, and from here on every cell, clock and
# repair buffers too, is legalized where it stands.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Move the root gates that a port drives into a block beside the port's pin, in rows of a few
# gates from the core's edge inwards. The gates are fixed there, because the tree builder would
# otherwise move each gate towards its registers and leave a buffered trunk ahead of it, which
# keeps toggling while the gate is closed.
proc gather_gates {port} {
  global block dbu cts
  set bterm [$block findBTerm $port]
  set gates {}
  foreach iterm [[$bterm getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[[[$iterm getInst] getMaster] findMTerm GCLK] eq "NULL"} {
      continue
    }
    foreach pattern $cts(root_gates) {
      if {[string match $pattern $name]} {
        dict set gates [$iterm getInst] $name
        break
      }
    }
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set core [$block getCoreArea]
  set pitch [expr {round($cts(gate_pitch_x) * $dbu)}]
  set height [[[lindex [dict keys $gates] 0] getMaster] getHeight]
  set rows [expr {([dict size $gates] + $cts(gate_columns) - 1) / $cts(gate_columns)}]
  if {[$pin xMax] <= [$core xMin]} {
    set start_x [$core xMin]
  } else {
    set start_x [expr {[$core xMax] - $cts(gate_columns) * $pitch}]
  }
  set start_y [expr {$pin_y - $rows * $height / 2}]
  set slot 0
  foreach {name gate} [lsort -dictionary -stride 2 -index 0 [concat {*}[lmap {gate name} $gates { list $name $gate }]]] {
    $gate setLocation [expr {$start_x + ($slot % $cts(gate_columns)) * $pitch}] \
      [expr {$start_y + ($slot / $cts(gate_columns)) * $height}]
    $gate setPlacementStatus PLACED
    incr slot
  }
  puts [format "cts: %d clock gates of %s beside its pin at y = %.2f um" [dict size $gates] $port \
    [expr {double($pin_y) / $dbu}]]
  return [dict keys $gates]
}
set root_gates [concat [gather_gates link_clk] [gather_gates emu_clk]]
detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}

# Take the SRAMs' clock pins off the trees for now: port A from its link gate, port B's mux
# inputs from the emulator gate and the link clock. Each feed records its pins, the driver of the
# tree it will hang on, the clock whose registers it must lead, the place of its buffer and the
# delay that stands between the feed and the SRAM.
set feeds {}
foreach sram [instances_of $macros(sram)] {
  set box [$sram getBBox]
  set clock_pins [lmap name {A_CLK A_BIST_CLK} { $sram findITerm $name }]
  set net [[lindex $clock_pins 0] getNet]
  set driver [$net getFirstOutput]
  set xs [lmap iterm $clock_pins { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2} }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {[$sram getOrient] eq "MX"} {
    set y [expr {[$box yMax] + round($cts(sram_buffer_offset) * $dbu)}]
  } else {
    set y [expr {[$box yMin] - round($cts(sram_buffer_offset) * $dbu) - [$buffer_master getHeight]}]
  }
  foreach iterm $clock_pins {
    $iterm disconnect
  }
  set label [string map {\\ "" \[ "" \] "" . _} [$sram getName]]
  lappend feeds [dict create name ${label}_A pins $clock_pins driver $driver clock link_clk \
    x $x y $y delay 0.0 sram_pin [lindex $clock_pins 0] sram_clock link_clk scene func_slow]

  set b_pin [$sram findITerm B_CLK]
  set mux [[[$b_pin getNet] getFirstOutput] getInst]
  lassign [$mux getLocation] x y
  foreach {input clock scene} {A0 emu_clk func_slow A1 link_clk mbist_slow} {
    set iterm [$mux findITerm $input]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set driver [lindex [[$iterm getNet] getBTerms] 0]
    }
    $iterm disconnect
    lappend feeds [dict create name ${label}_B_$input pins [list $iterm] driver $driver clock $clock \
      x $x y $y delay $cts(mux_delay) sram_pin $b_pin sram_clock buffer_b_clk scene $scene]
  }
}
puts "cts: [llength $feeds] SRAM clock feeds taken off the trees"

# Delay the registers behind a chain of buffers after the emulator root gate and after each link
# root gate. The SRAMs' feeds are hung ahead of the chains: at port B the clock mux, the feed's
# buffer and the way from the gate take as long as the emulator's whole tree, and at port A the
# farthest SRAM lies over 3 mm from the link root gates. The tree builder balances the registers
# on the ungated trunks against the delayed ones.
set delay_cells {}
foreach gate $root_gates {
  set delay ""
  foreach {pattern time} $cts(root_delays) {
    if {[string match $pattern [$gate getName]]} {
      set delay $time
    }
  }
  if {$delay eq ""} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gate_x gate_y
  set stages [expr {round($delay / $cts(root_delay_step))}]
  set label [string map {\\ "" \[ "" \] "" . _} [$gate getName]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    lappend delay_cells [insert_buffer -net [$net getName] -buffer_cell $cts(root_delay_buffer) \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
      -buffer_name root_delay_${label}_$stage -net_name root_delay_${label}_net_$stage]
  }
  puts "cts: $stages buffers of $cts(root_delay_buffer) behind [$gate getName]"
}
foreach cell $delay_cells {
  set_dont_touch $cell
}
detailed_placement

# build the register trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts(cluster_size) -max_skew $cts(max_skew)
estimate_parasitics -placement

# Return the nets of the tree that a driver heads, through buffers and inverters, each as
# {net driver_iterm}; a port heads the tree with an empty driver.
proc tree_nets {driver} {
  if {[string match *BTerm* $driver]} {
    set here [list [list [$driver getNet] ""]]
  } else {
    set here [list [list [$driver getNet] $driver]]
  }
  set found {}
  while {[llength $here]} {
    lappend found {*}$here
    set next {}
    foreach entry $here {
      foreach iterm [[lindex $entry 0] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $output]
          }
        }
      }
    }
    set here $next
  }
  return $found
}

# Return the lead of a feed's SRAM port over the registers of the feed's clock, in the scene
# where that clock runs the port.
proc feed_lead {feed} {
  set pin [timer_pin [dict get $feed sram_pin]]
  set arrival [scene_arrival $pin [dict get $feed sram_clock] [dict get $feed scene]]
  expr {[register_mean [dict get $feed clock]] - $arrival}
}

# Return whether the path from a point, first along y and then along x, to another crosses a
# macro.
proc path_blocked {from_x from_y to_x to_y} {
  global block
  set legs [list [list $from_x $from_y $from_x $to_y] [list $from_x $to_y $to_x $to_y]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach leg $legs {
      lassign $leg x1 y1 x2 y2
      if {max($x1, $x2) > [$box xMin] && min($x1, $x2) < [$box xMax] &&
          max($y1, $y2) > [$box yMin] && min($y1, $y2) < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Return the nets of a feed's tree, other feeds' nets left out, as {net arrival point}: the
# arrival that the feed would see at its buffer through a chain from the net's nearest pin whose
# path to the feed's place crosses no macro, and that pin's place.
proc feed_candidates {feed} {
  global cts dbu
  set x [dict get $feed x]
  set y [dict get $feed y]
  set found {}
  foreach entry [tree_nets [dict get $feed driver]] {
    lassign $entry net output
    if {$output eq "" || [string match clock_* [$net getName]]} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {($nearest eq "" || $distance < $nearest) && ![path_blocked $pin_x $pin_y $x $y]} {
        set nearest $distance
        set point [list $pin_x $pin_y]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set arrival [expr {[get_property [timer_pin $output] arrival_max_rise] + $cts(feed_delay) * $nearest / $dbu / 1000.0}]
    lappend found [list $net $arrival $point]
  }
  return $found
}

# Take away the chain of a feed.
proc remove_chain {name} {
  global block
  foreach inst [$block getInsts] {
    if {[string match "clock_chain_${name}_*" [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# Hang a feed through its buffer on the candidate whose arrival lies nearest the aim, over a
# chain of buffers a step apart, from the candidate's nearest pin along y and then x to the
# feed's place.
proc hang_feed {feed aim} {
  global block buffer_master chain_master trim_master cts dbu
  set chosen ""
  set earliest ""
  foreach candidate [feed_candidates $feed] {
    lassign $candidate net arrival point
    if {$arrival <= $aim && ($chosen eq "" || $arrival > $chosen_arrival)} {
      set chosen $net
      set chosen_arrival $arrival
      set chosen_point $point
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest $candidate
    }
  }
  if {$chosen eq ""} {
    lassign $earliest chosen chosen_arrival chosen_point
  }
  # Keep two trim buffers at least, whose masters are picked for the lead once the leaves are
  # balanced. A single one had steps of up to 0.2 ns between its masters.
  set trims [expr {max(2, round(($aim - $chosen_arrival) / $cts(trim_delay)))}]
  set name [dict get $feed name]
  set buffer [$block findInst clock_buffer_$name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master clock_buffer_$name]
    $buffer setLocation [dict get $feed x] [dict get $feed y]
    $buffer setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block clock_$name]
    $feed_net setSigType CLOCK
    [$buffer findITerm X] connect $feed_net
    foreach iterm [dict get $feed pins] {
      $iterm connect $feed_net
    }
  } else {
    [$buffer findITerm A] disconnect
    remove_chain $name
  }

  # lay the chain along y, then along x
  lassign $chosen_point from_x from_y
  set to_x [dict get $feed x]
  set to_y [dict get $feed y]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {int($length / ($cts(feed_step) * $dbu)) + 1}]
  set net $chosen
  for {set step 0} {$step < $steps} {incr step} {
    set along [expr {$step * $cts(feed_step) * $dbu}]
    if {$along <= abs($to_y - $from_y)} {
      set at_x $from_x
      set at_y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
    } else {
      set rest [expr {$along - abs($to_y - $from_y)}]
      set at_x [expr {$from_x + ($to_x > $from_x ? $rest : -$rest)}]
      set at_y $to_y
    }
    set link [odb::dbInst_create $block $chain_master clock_chain_${name}_$step]
    $link setLocation [expr {round($at_x)}] [expr {round($at_y)}]
    $link setPlacementStatus PLACED
    set link_net [odb::dbNet_create $block clock_feed_${name}_$step]
    $link_net setSigType CLOCK
    [$link findITerm A] connect $net
    [$link findITerm X] connect $link_net
    set net $link_net
  }

  # trim the arrival with buffers beside the feed's own
  for {set trim 0} {$trim < $trims} {incr trim} {
    set link [odb::dbInst_create $block $trim_master clock_chain_${name}_trim_$trim]
    $link setLocation $to_x $to_y
    $link setPlacementStatus PLACED
    set link_net [odb::dbNet_create $block clock_feed_${name}_trim_$trim]
    $link_net setSigType CLOCK
    [$link findITerm A] connect $net
    [$link findITerm X] connect $link_net
    set net $link_net
  }
  [$buffer findITerm A] connect $net
  puts [format "cts: %s on %s over %d chain and %d trim buffers (arrival %.3f ns, aim %.3f ns)" $name \
    [$chosen getName] $steps $trims $chosen_arrival $aim]
}

# Hang each feed where the SRAM would lead by the lead asked for, then correct the aims by the
# leads that the last choice gave, for a few rounds.
set aims {}
foreach feed $feeds {
  set aim [expr {[register_mean [dict get $feed clock]] - $cts(sram_lead) - [dict get $feed delay] - $cts(sram_buffer_delay)}]
  dict set aims [dict get $feed name] $aim
  hang_feed $feed $aim
}
for {set round 1} {$round <= $cts(feed_rounds)} {incr round} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set moved 0
  foreach feed $feeds {
    set lead [feed_lead $feed]
    if {abs($lead - $cts(sram_lead)) > $cts(sram_lead_tolerance)} {
      set aim [expr {[dict get $aims [dict get $feed name]] + $lead - $cts(sram_lead)}]
      dict set aims [dict get $feed name] $aim
      puts [format "cts: round %d, %s leads by %.3f ns, aim moved to %.3f ns" $round [dict get $feed name] $lead $aim]
      hang_feed $feed $aim
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}

# legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Balance the leaves and the partitions' clock pins, each partition by the insertion delay of its
# timing view, once the feeds hang on the trees.
foreach clock {link_clk emu_clk ring_clk} {
  balance_clock_leaves $clock $cts(balance_buffers) $cts(balance_slew) $cts(balance_tolerance) $cts(balance_rounds) \
    [partition_latencies $clock]
}

# The balancing moved the means later. Trim the feeds to the lead again by their cells' masters,
# which leaves the trees' nets and so the balance as they are.
trim_crossing_feeds $cts(sram_lead) $cts(trim_cells) $cts(feed_cells)
detailed_placement
estimate_parasitics -placement

report_sram_leads

# Report each partition's clock pins against the top's registers at the slow corner: the pin's
# arrival, the view's insertion delay and the sum, which the tree balances against the mean.
proc report_partition_balance {} {
  global macros
  set view [lsearch -inline -glob $::env(SLOW_LIBS) *[lindex $::floorplan(partition)]_slow.lib]
  foreach clock {link_clk ring_clk} {
    set mean [register_mean $clock]
    foreach name $macros(partitions) {
      set pin [get_pins $name/$clock]
      set arrival [get_property $pin arrival_max_rise]
      set latency [view_latency $view $clock [get_property $pin slew_max_rise]]
      puts [format "cts: %s/%s at %.3f ns, view insertion %.3f ns, registers inside at %.3f ns, top mean %.3f ns, off by %.3f ns" \
        $name $clock $arrival $latency [expr {$arrival + $latency}] $mean [expr {$arrival + $latency - $mean}]]
    }
  }
}
report_partition_balance

# Read the constraints again with the tree built, so that the port budgets count from the
# registers' mean arrival.
set ::clock_tree_built 1
read_constraints $stage_modes
estimate_parasitics -placement
report_stage_timing

# repair setup and hold at both corners
repair_timing -setup_margin $repair(setup_margin) -hold_margin $repair(hold_margin) -skip_pin_swap

# legalize with the synchronizer stages together
cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing
report_tree_spread {link_clk emu_clk ring_clk}
report_sram_leads
report_partition_balance
fix_port_buffers

save_stage
