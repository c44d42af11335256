# Link partition clock tree

set stage_corners {slow fast}
set stage_modes {func mbist shift}
source flow/jrx_link/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# find the mean register arrival at the slow corner
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    if {![get_property $inst is_macro] && ![get_property $inst is_memory]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Return the levels of the tree under a port, as lists of {net driver}, through buffers and
# inverters.
proc tree_levels {port} {
  set levels {}
  set here [list [list [[[ord::get_db_block] findBTerm $port] getNet] ""]]
  while {[llength $here]} {
    lappend levels $here
    set next {}
    foreach entry $here {
      foreach iterm [[lindex $entry 0] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $output]
          }
        }
      }
    }
    set here $next
  }
  return $levels
}

# Return the pin of an instance's terminal for the timer.
proc timer_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Hang the SRAMs on the first level where the trunk splits, or the next one if that level
# inverts, each on the nearest net of that level through a buffer beside its clock pins.
set levels [tree_levels link_clk]
set half_period [expr {[get_property [get_clocks link_clk] period] / 2}]
for {set tap_level 1} {$tap_level < [llength $levels]} {incr tap_level} {
  set level [lindex $levels $tap_level]
  set arrival [get_property [timer_pin [lindex $level 0 1]] arrival_max_rise]
  if {[llength $level] > 1 && $arrival < $half_period} {
    break
  }
}
set tap_nets [lmap entry [lindex $levels $tap_level] { lindex $entry 0 }]
puts "cts: SRAMs tapped at level $tap_level of link_clk, [llength $tap_nets] nets"

set buffer_master [[ord::get_db] findMaster $cts(sram_buffer)]
set sram_buffers {}
dict for {name clock_pins} $sram_pins {
  set sram [$block findInst $name]
  set xs [lmap iterm $clock_pins { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2} }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MX"} {
    set y [expr {[$box yMax] + round($cts(sram_buffer_offset) * $dbu)}]
  } else {
    set y [expr {[$box yMin] - round($cts(sram_buffer_offset) * $dbu) - [$buffer_master getHeight]}]
  }

  set nearest ""
  foreach entry [lindex $levels $tap_level] {
    lassign [[[lindex $entry 1] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [lindex $entry 0]
      set nearest_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clock_buffer_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block clock_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm X] connect $clock_net
  foreach iterm $clock_pins {
    $iterm connect $clock_net
  }
  lappend sram_buffers [$buffer getName]
  puts [format "cts: %s on %s, %.0f um away" $name [$nearest getName] [expr {double($nearest_distance) / $dbu}]]

  # drive the feed's tap net from a strong buffer
  foreach iterm [$nearest getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $cts(weak_tap_drivers)} {
      puts "cts: [$driver getName] from [[$driver getMaster] getName] to $cts(tap_driver)"
      $driver swapMaster [[ord::get_db] findMaster $cts(tap_driver)]
    }
  }
}

# Return the lead of the SRAMs over the registers' mean arrival, the least of the four.
proc sram_lead {} {
  global sram_pins block
  set mean [register_mean link_clk]
  set least 1e9
  dict for {name clock_pins} $sram_pins {
    set lead [expr {$mean - [get_property [timer_pin [lindex $clock_pins 0]] arrival_max_rise]}]
    set least [expr {min($least, $lead)}]
  }
  return $least
}

# Delay the registers below the tap level by stages of buffers on every net of that level, until
# the SRAMs lead by about the lead asked for. The SRAM buffers stay on the tap nets.
estimate_parasitics -placement
set stages 0
while {[set lead [sram_lead]] < $cts(sram_lead) - $cts(sram_lead_tolerance)} {
  if {$stages == $cts(most_delay_stages)} {
    error "cts: SRAMs lead the registers by [format %.3f $lead] ns after $stages delay stages"
  }
  puts [format "cts: SRAMs lead by %.3f ns with %d delay stages" $lead $stages]
  foreach net $tap_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $sram_buffers} {
        lappend loads [timer_pin $iterm]
      }
    }
    insert_buffer -load_pins $loads -buffer_cell $cts(delay_buffer) \
      -buffer_name clock_delay_${stages} -net_name clock_delay_${stages}
  }
  incr stages
  estimate_parasitics -placement
}
puts [format "cts: SRAMs lead by %.3f ns with %d delay stages" $lead $stages]
global_connect

# legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built, so that the port budgets count from the
# registers' mean arrival.
set ::clock_tree_built 1
read_constraints $stage_modes
estimate_parasitics -placement
report_stage_timing

# repair setup and hold at both corners
repair_timing -setup_margin $repair(setup_margin) -hold_margin $repair(hold_margin)
source flow/common/buffer_bare_ports.tcl

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing
report_tree_spread {link_clk ring_clk}
dict for {name clock_pins} $sram_pins {
  puts [format "cts: %s leads the registers by %.3f ns" $name \
    [expr {[register_mean link_clk] - [get_property [timer_pin [lindex $clock_pins 0]] arrival_max_rise]}]]
}

save_stage
