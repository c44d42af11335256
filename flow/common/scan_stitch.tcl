# Scan stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the port whose clock reaches a net, through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Return the net on an output pin, making one when the pin is open.
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove an instance whose outputs drive nothing, and then its drivers that are left idle.
proc remove_idle {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$net getName]
    }
    $iterm disconnect
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach name $inputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_idle [$iterm getInst]
      }
    }
  }
}

# Order flops along columns, up and down in turn, eastwards over the south half of the core and
# back westwards over the north half, so that a chain starts and ends near the west edge.
proc location_order {flops} {
  global block dbu scan
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set width [expr {round($scan(column_width) * $dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {($x - [$core xMin]) / $width}]
    set columns [expr {([$core dx] + $width - 1) / $width}]
    if {$y < $middle} {
      set rank $column
    } else {
      set rank [expr {2 * $columns - 1 - $column}]
    }
    set height [expr {$rank % 2 ? -$y : $y}]
    lappend keyed [list $rank $height $x $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  lmap entry $sorted { lindex $entry 3 }
}

# group the scan flops by the clock port that reaches them
set chains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan(chains) $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend chains $clock $inst
}

# stitch one chain a clock
dict for {clock flops} $chains {
  lassign [dict get $scan(chains) $clock] in_name out_name
  set order [location_order $flops]

  # Move the last flop that is no synchronizer's first stage to the end, since the scan output
  # would otherwise start on a metastable stage.
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $scan(sync_first_stage) [[lindex $order $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan: chain of $clock holds only synchronizer stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set in_port [$block findBTerm $in_name]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_name]
    $in_port connect $previous
  }
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [output_net [$flop findITerm Q]]
  }

  # drive the scan output from the last flop in place of its tie
  set out_port [$block findBTerm $out_name]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    set old_name [$old_net getName]
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_idle $driver
      }
    }
    set old_net [$block findNet $old_name]
    if {$old_net ne "NULL" && ![llength [$old_net getITerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
  puts "scan: chain $in_name to $out_name on $clock, [llength $order] flops, last [[lindex $order end] getName]"
}
