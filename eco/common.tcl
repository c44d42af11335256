# ECO procedures

# Record every cell's master, place and status, and every net's pins.
proc layout_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Lock the released cells for a legalization, and give back their statuses after it.
proc lock_cells {block released} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc unlock_cells {block statuses} {
  dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# Keep the released cells as they are during repair, so that only new cells are sized.
proc hold_released_cells {block released} {
  set held 0
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "eco: $held released cells held as they are"
}

proc free_released_cells {block released} {
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

# Take the wires off every net whose pins changed or moved, so that they are routed again.
proc destroy_changed_wires {block released pins_before} {
  set count 0
  set pins_after [net_pins $block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell_name [$inst getName]
        if {![dict exists $released $cell_name]} {
          set changed 1
          break
        }
        lassign [$inst getLocation] x y
        lassign [dict get $released $cell_name] master old_x old_y
        if {$x != $old_x || $y != $old_y || [[$inst getMaster] getName] ne $master} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set ::eco_rerouted $name 1
      incr count
    }
  }
  puts "eco: wires of $count nets taken off to be routed again"
  return $count
}

# Write the cells added, removed, resized and moved against the released layout, and the nets
# routed again.
proc report_change {block released file} {
  set current [layout_cells $block]
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name info} $current {
    if {[string match FILLER_* $name]} {
      continue
    }
    if {![dict exists $released $name]} {
      lappend added "$name [lindex $info 0]"
      continue
    }
    lassign [dict get $released $name] master x y orient
    if {[lindex $info 0] ne $master} {
      lappend resized "$name $master [lindex $info 0]"
    }
    if {[lindex $info 1] != $x || [lindex $info 2] != $y || [lindex $info 3] ne $orient} {
      lappend moved "$name"
    }
  }
  dict for {name info} $released {
    if {![dict exists $current $name] && ![string match FILLER_* $name]} {
      lappend removed "$name [lindex $info 0]"
    }
  }
  set rerouted [expr {[info exists ::eco_rerouted] ? [dict size $::eco_rerouted] : 0}]
  set handle [open $file w]
  puts $handle "cells_added [llength $added]"
  puts $handle "cells_removed [llength $removed]"
  puts $handle "cells_resized [llength $resized]"
  puts $handle "cells_moved [llength $moved]"
  puts $handle "nets_rerouted $rerouted"
  foreach {title items} [list added $added removed $removed resized $resized moved $moved] {
    foreach item $items {
      puts $handle "$title $item"
    }
  }
  close $handle
  puts [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] $rerouted]
}

# Extract the design as the sign-off command does, in a session of OpenROAD for each corner, and
# time each scene on its corner's file.
proc read_signoff_parasitics {base} {
  write_def $base.def
  set ::env(EXTRACT_DEF) $base.def
  set corners [lsort -unique [lmap scene $::stage_scenes { lindex [split $scene _] end }]]
  foreach corner $corners {
    set ::env(EXTRACT_CORNER) $corner
    set ::env(EXTRACT_SPEF) ${base}_$corner.spef
    exec $::env(EXTRACT_OPENROAD) -no_init -no_splash -threads $::env(THREADS) -exit flow/abstract/extract.tcl \
      >@ stdout 2>@ stderr
  }
  file delete $base.def
  foreach scene $::stage_scenes {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene ${base}_$corner.spef
  }
}

# Count the pins over a slew, capacitance or fanout limit.
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Hang each new register on the nearest leaf of its clock tree that has room for one more sink,
# so that no leaf goes over the library's fanout limit.
proc attach_new_registers {block released most_sinks} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend leaves $inst [$iterm getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set current [$clock getNet]
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$current getName] -> clock_name]} {
      error "eco: [$inst getName] is not clocked by a leaf of a tree"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach {leaf net} $leaves {
      if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> leaf_clock] || $leaf_clock ne $clock_name} {
        continue
      }
      set sinks [expr {[llength [$net getITerms]] - 1 + ($net eq $current ? 0 : 1)}]
      if {$sinks > $most_sinks} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no clock leaf has room for [$inst getName]"
    }
    if {$best ne $current} {
      $clock disconnect
      $clock connect $best
    }
    puts [format "eco: %s clocked by %s, %.1f um away" [$inst getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
