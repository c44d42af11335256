# Link partition clock tree

set stage_corners {slow fast}
set stage_modes {func mbist shift capture}
source flow/jrx_link/setup.tcl
source flow/common/sram_clock.tcl
source flow/common/sync_cluster.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# take the SRAM clock pins off link_clk
set sram_pins {}
foreach sram [instances_of $macros(master)] {
  foreach iterm [$sram getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "link_clk"} {
      error "cts: [$sram getName]/[[$iterm getMTerm] getName] is not on link_clk"
    }
    $iterm disconnect
    dict lappend sram_pins [$sram getName] $iterm
  }
}
puts "cts: [llength [concat {*}[dict values $sram_pins]]] SRAM clock pins taken off link_clk"

# build the register trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts(cluster_size) -max_skew $cts(max_skew) -root_buf $cts(root_buffer) \
  -buf_list $cts(buffers)
estimate_parasitics -placement

# Hang each SRAM on the trunk of the register tree, where it first branches, through a trim cell
# and a buffer beside its clock pins. Every register lies below the trunk, gated or free, so a
# delay stage there moves them all alike.
set trunk [clock_trunk link_clk]
set buffer_master [$db findMaster $cts(sram_buffer)]
set trim_master [$db findMaster [lindex $cts(trim_cells) 0]]
dict for {name clock_pins} $sram_pins {
  set sram [$block findInst $name]
  set xs [lmap iterm $clock_pins { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2} }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MX"} {
    set y [expr {[$box yMax] + round($cts(sram_buffer_offset) * $dbu)}]
    set trim_y [expr {$y + [$buffer_master getHeight]}]
  } else {
    set y [expr {[$box yMin] - round($cts(sram_buffer_offset) * $dbu) - [$buffer_master getHeight]}]
    set trim_y [expr {$y - [$trim_master getHeight]}]
  }

  set buffer [odb::dbInst_create $block $buffer_master clock_buffer_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set trim [odb::dbInst_create $block $trim_master clock_trim_$name]
  $trim setLocation $x $trim_y
  $trim setPlacementStatus PLACED
  set trim_net [odb::dbNet_create $block clock_feed_$name]
  $trim_net setSigType CLOCK
  set clock_net [odb::dbNet_create $block clock_$name]
  $clock_net setSigType CLOCK
  [$trim findITerm A] connect $trunk
  [$trim findITerm X] connect $trim_net
  [$buffer findITerm A] connect $trim_net
  [$buffer findITerm X] connect $clock_net
  foreach iterm $clock_pins {
    $iterm connect $clock_net
  }
  puts "cts: $name fed from [$trunk getName]"
}

# Drive the trunk, which now also carries the feeds, from a strong buffer, unless that is the
# root, which keeps the clock pin's capacitance.
set root_net [[$block findBTerm link_clk] getNet]
foreach iterm [$trunk getITerms] {
  set driver [$iterm getInst]
  if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $cts(weak_tap_drivers)
      && [[$driver findITerm A] getNet] ne $root_net} {
    puts "cts: [$driver getName] from [[$driver getMaster] getName] to $cts(tap_driver)"
    $driver swapMaster [$db findMaster $cts(tap_driver)]
  }
}

# Return the least SRAM lead with the fastest feeds.
proc fastest_lead {} {
  global cts macros
  set db [ord::get_db]
  set feeds [sram_feeds $macros(master)]
  dict for {name feed} $feeds {
    lassign $feed pin buffer trims
    foreach trim $trims {
      $trim swapMaster [$db findMaster [lindex $cts(trim_cells) 0]]
    }
    $buffer swapMaster [$db findMaster [lindex $cts(feed_cells) end]]
  }
  estimate_parasitics -placement
  set mean [register_mean link_clk]
  tcl::mathfunc::min {*}[lmap {name feed} $feeds { sram_lead [lindex $feed 0] $mean }]
}

# Delay the registers by whole stages on the trunk while the SRAMs lead them by less than the lead
# asked for, even with the fastest feeds.
set stages 0
while {[set lead [fastest_lead]] < $cts(sram_lead) - $cts(sram_lead_tolerance)} {
  if {$stages == $cts(most_delay_stages)} {
    error "cts: SRAMs lead the registers by [format %.3f $lead] ns after $stages delay stages"
  }
  puts [format "cts: SRAMs lead by %.3f ns at most with %d delay stages" $lead $stages]
  set loads {}
  foreach iterm [net_loads $trunk] {
    if {![string match clock_trim_* [[$iterm getInst] getName]]} {
      lappend loads [timer_pin $iterm]
    }
  }
  insert_buffer -load_pins $loads -buffer_cell $cts(delay_buffer) \
    -buffer_name clock_delay_${stages} -net_name clock_delay_${stages}
  incr stages
}
puts [format "cts: SRAMs lead by %.3f ns at most with %d delay stages" $lead $stages]

# slow each SRAM's feed down to the lead asked for
trim_sram_feeds $macros(master) link_clk $cts(sram_lead) $cts(trim_cells) $cts(feed_cells)
global_connect

# legalize the new cells
detailed_placement
estimate_parasitics -placement
report_sram_leads $macros(master) link_clk

# Read the constraints again with the tree built, so that the port budgets count from the
# registers' mean arrival.
set ::clock_tree_built 1
read_constraints $stage_modes
estimate_parasitics -placement
report_stage_timing

# repair setup and hold at both corners
repair_timing -setup_margin $repair(setup_margin) -hold_margin $repair(hold_margin)
source flow/common/buffer_bare_ports.tcl

# trim the feeds again, since the repair moves the registers' mean
estimate_parasitics -placement
trim_sram_feeds $macros(master) link_clk $cts(sram_lead) $cts(trim_cells) $cts(feed_cells)

# legalize with the synchronizer stages together
cluster_synchronizers $sync(rtl) $sync(modules) $sync(limit)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing
report_tree_spread {link_clk ring_clk}
report_sram_leads $macros(master) link_clk

save_stage
