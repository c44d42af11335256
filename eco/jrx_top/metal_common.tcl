# Metal-only change procedures

# the library's fanout limit, for clock leaves, reset and scan enable nets
set metal(most_loads) 8

# Return the spare groups as a dict of group number to a dict of kind to cell, for the groups whose
# every input is still tied low.
proc spare_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+_\d+)$} [$inst getName] -> group kind]} {
      continue
    }
    dict set groups $group $kind $inst
  }
  set free {}
  dict for {group cells} $groups {
    set used 0
    dict for {kind inst} $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_lo_* [$net getName]]} {
          set used 1
        }
      }
    }
    if {!$used} {
      dict set free $group $cells
    }
  }
  return $free
}

proc cells_centre {block names} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "metal: no cell $name in the layout"
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
}

proc group_centre {block cells} {
  cells_centre $block [lmap inst [dict values $cells] { $inst getName }]
}

# Return the free group nearest to the anchors, Manhattan, that no other block has taken and that
# holds every kind the connections name.
proc nearest_group {block groups taken anchors connections {skipped {}}} {
  lassign [cells_centre $block $anchors] x y
  set kinds [lsort -unique [lmap connection $connections { lindex $connection 0 }]]
  set best ""
  set best_distance 0
  dict for {group cells} $groups {
    if {$group in $taken || $group in $skipped} {
      continue
    }
    set complete 1
    foreach kind $kinds {
      if {[regexp {^[a-z0-9]+_\d+$} $kind] && [$block findInst $kind] eq "NULL" && ![dict exists $cells $kind]} {
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    lassign [group_centre $block $cells] group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no free spare group holds the cells of [join $anchors]"
  }
  return $best
}

# Return the name of an anchor: a cell of the layout, or PART/CELL for a cell an earlier part took.
proc anchor_cell {chosen anchor} {
  if {[regexp {^([a-z0-9_]+)/([a-z0-9]+_\d+)$} $anchor -> part cell]} {
    if {![dict exists $chosen $part $cell]} {
      error "metal: anchor $anchor names no cell of an earlier part"
    }
    return [[dict get $chosen $part $cell] getName]
  }
  return $anchor
}

# Stop unless every group still has a free spare of each kind: a group may give one of a kind it
# holds two of, and none of a kind it holds one of.
proc check_group_reach {block groups taken report} {
  foreach group $taken {
    set kinds {}
    dict for {cell inst} [dict get $groups $group] {
      regexp {^([a-z0-9]+)_\d+$} $cell -> kind
      if {$kind eq "tielo"} {
        continue
      }
      dict lappend kinds $kind $inst
    }
    dict for {kind cells} $kinds {
      set free 0
      foreach inst $cells {
        set used 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_lo_* [$net getName]])} {
            set used 1
          }
        }
        if {!$used} {
          incr free
        }
      }
      if {$free == 0} {
        error "metal: group $group has no free $kind left"
      }
    }
    puts $report "group $group keeps a free spare of each kind"
  }
}

# Return the cell that a connection names: a kind of the block's group, or a cell of the layout.
proc patch_cell {block groups group cell} {
  if {[dict exists $groups $group $cell]} {
    return [dict get $groups $group $cell]
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "metal: no cell $cell in the layout or in group $group"
  }
  return $inst
}

# Join a pin to a net, creating the net if it is new, and cut the pin from its old net.
proc join_pin {block inst pin net_name report} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "metal: no net $net_name in the layout"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {[$iterm isOutputSignal] && ![string match spare_* [$inst getName]]} {
      error "metal: output [$inst getName]/$pin already drives $old_name"
    }
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  puts $report "join [$inst getName] [[$inst getMaster] getName] $pin $net_name from $old_name"
}

# Hang a flop on the nearest leaf of its clock's tree that has room for one more sink.
proc attach_clock {block flop clock report} {
  global metal
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {![regexp "^clknet_leaf_\\d+_$clock\$" [$net getName]]} {
        continue
      }
      if {[llength [$net getITerms]] - 1 >= $metal(most_loads)} {
        continue
      }
      lassign [$inst getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "metal: no leaf of $clock has room for [$flop getName]"
  }
  join_pin $block $flop CLK [$best getName] $report
  puts $report [format "clock %s %s %.1f um" [$flop getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Return the driver of a net through the buffers above it.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the nets of a buffer tree below a net.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}

# Join a flop's reset to the nearest net of the tree that resets a reference cell, where that net
# has room for one more load.
proc attach_reset {block flop reference report} {
  global metal
  set root [tree_root [[$reference findITerm RESET_B] getNet]]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach net [tree_nets $root] {
    if {[llength [$net getITerms]] - 1 >= $metal(most_loads)} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "RESET_B"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "metal: no net of the reset tree of [$reference getName] has room"
  }
  join_pin $block $flop RESET_B [$best getName] $report
  puts $report [format "reset %s %s (tree %s) %.1f um" [$flop getName] [$best getName] [$root getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Return the scan inputs and ports that a net reaches through buffers and inverters.
proc scan_stops {net out_port} {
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
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_stops [$output getNet] $out_port]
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
    set found [scan_stops $net $out_port]
    if {[llength $found] != 1} {
      error "metal: the chain from $in_port branches or ends after [llength $pins] flops"
    }
    set stop [lindex $found 0]
    if {$stop eq "port"} {
      return $pins
    }
    lappend pins $stop
    if {[llength $pins] > 100000} {
      error "metal: the chain from $in_port loops"
    }
    set net [[[$stop getInst] findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "metal: [[$stop getInst] getName] on the chain from $in_port has no Q net"
    }
  }
}

# Put a flop into its clock's chain ahead of the nearest chain flop on the same tree, or of the one
# named: it takes over that flop's scan input net and drives that scan input from its own output.
# Its scan enable joins the nearest enable net of the chain that has room. Return the name of the
# flop it went ahead of.
proc stitch_flop {block flop clock ports ahead_of report} {
  global metal
  lassign $ports in_port out_port
  set dbu [$block getDbUnitsPerMicron]
  set pins [chain_pins $block $in_port $out_port]
  set before [llength $pins]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  set enable ""
  set enable_distance 0
  foreach pin $pins {
    set next [$pin getInst]
    lassign [$next getLocation] next_x next_y
    set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$ahead_of ne "" && [$next getName] eq $ahead_of} {
      set best $pin
      set best_distance $distance
      set ahead_of found
    } elseif {$ahead_of eq "" && [regexp "^clknet_leaf_\\d+_$clock\$" [[[$next findITerm CLK] getNet] getName]] &&
        ($best eq "" || $distance < $best_distance)} {
      set best $pin
      set best_distance $distance
    }
    set enable_net [[$next findITerm SCE] getNet]
    if {[llength [$enable_net getITerms]] - 1 < $metal(most_loads) && ($enable eq "" || $distance < $enable_distance)} {
      set enable $enable_net
      set enable_distance $distance
    }
  }
  if {$best eq "" || $enable eq ""} {
    error "metal: no place on the chain from $in_port for [$flop getName]"
  }
  set output [[$flop findITerm Q] getNet]
  join_pin $block $flop SCD [[$best getNet] getName] $report
  join_pin $block $flop SCE [$enable getName] $report
  join_pin $block [$best getInst] SCD [$output getName] $report
  set after [llength [chain_pins $block $in_port $out_port]]
  if {$after != $before + 1} {
    error "metal: the chain from $in_port holds $after flops after stitching, not [expr {$before + 1}]"
  }
  puts $report [format "scan %s ahead of %s on %s, %.1f um, chain of %d flops, enable %s" [$flop getName] \
    [[$best getInst] getName] $in_port [expr {$best_distance / double($dbu)}] $after [$enable getName]]
  return [[$best getInst] getName]
}

# Return the names of the signal nets whose pins changed, new nets included.
proc changed_nets {block pins_before} {
  set pins_after [net_pins $block]
  set changed {}
  dict for {name pins} $pins_after {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}
