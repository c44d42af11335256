# ECO scan procedures

# Swap each new flop for its scan twin under the same name, keeping its connections and place.
proc swap_new_flops {block released report} {
  global scan
  set db [ord::get_db]
  set swapped {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $released [$inst getName]] || ![dict exists $scan(swap) $master_name]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan(swap) $master_name]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
      $twin setLocation {*}$location
      $twin setOrient $orientation
      $twin setPlacementStatus $status
    }
    puts $report "swapped $name $master_name [dict get $scan(swap) $master_name]"
    lappend swapped $name
  }
  puts "scan: [llength $swapped] new flops swapped for their scan twins"
  return $swapped
}

# Return the scan inputs and ports that a net reaches through buffers, delay cells and inverters.
proc scan_stops {net out_port seen} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_stops [$output getNet] $out_port $seen]
        }
      }
    }
  }
  return $found
}

# Return the scan input pins of a chain in order, from its scan input port to its scan output port.
proc chain_pins {block in_port out_port} {
  set net [[$block findBTerm $in_port] getNet]
  set pins {}
  while {1} {
    set found [scan_stops $net $out_port {}]
    if {[llength $found] != 1} {
      error "scan: the chain from $in_port branches or ends after [llength $pins] flops ([llength $found] stops)"
    }
    set stop [lindex $found 0]
    if {$stop eq "port"} {
      return $pins
    }
    lappend pins $stop
    if {[llength $pins] > 100000} {
      error "scan: the chain from $in_port loops"
    }
    set net [[[$stop getInst] findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan: [[$stop getInst] getName] on the chain from $in_port has no Q net"
    }
  }
}

# Put each new scan flop into the chain of its clock, ahead of the chain flop nearest to it: the new
# flop takes over that flop's scan input net, and drives that flop's scan input from its own output.
# Its scan enable joins the same flop's enable net.
proc stitch_new_flops {block names clock report} {
  global scan
  lassign [dict get $scan(chains) $clock] in_port out_port
  set dbu [$block getDbUnitsPerMicron]
  set pins [chain_pins $block $in_port $out_port]
  set before [llength $pins]
  puts "scan: chain $in_port to $out_port holds $before flops"
  puts $report "chain $in_port $out_port before $before"

  foreach name $names {
    set flop [$block findInst $name]
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $pin
        set best_distance $distance
      }
    }
    set next [$best getInst]
    set tree [regsub {^clknet_leaf_\d+_} [[[$flop findITerm CLK] getNet] getName] ""]
    if {[regsub {^clknet_leaf_\d+_} [[[$next findITerm CLK] getNet] getName] ""] ne $tree} {
      error "scan: $name is clocked from $tree, and the chain of $clock is not"
    }
    set scan_net [$best getNet]
    set enable_net [[$next findITerm SCE] getNet]
    set output_net [[$flop findITerm Q] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "scan_${name}_Q"]
      [$flop findITerm Q] connect $output_net
    }

    [$flop findITerm SCD] connect $scan_net
    [$flop findITerm SCE] connect $enable_net
    $best disconnect
    $best connect $output_net

    set line [format "stitched %s ahead of %s, %.1f um away, scan input net %s, scan enable net %s, output net %s" \
      $name [$next getName] [expr {$best_distance / double($dbu)}] [$scan_net getName] [$enable_net getName] \
      [$output_net getName]]
    puts "scan: $line"
    puts $report $line
    set pins [chain_pins $block $in_port $out_port]
  }

  set after [llength $pins]
  if {$after != $before + [llength $names]} {
    error "scan: the chain from $in_port holds $after flops after stitching, not [expr {$before + [llength $names]}]"
  }
  puts "scan: chain $in_port to $out_port holds $after flops"
  puts $report "chain $in_port $out_port after $after"
}
