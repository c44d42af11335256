# Spare cell groups
#
# Each group is the mix of flow/common/spare_group.txt, named spare_GG_KIND_I, with its inputs tied
# low by its own tie cells spare_GG_tielo_I on the nets spare_GG_lo_I. The flip-flops' reset is
# among those inputs, so they stay cleared. No output is connected.

# Read the group's mix: a list of {kind cell count}.
proc spare_mix {file} {
  set handle [open $file]
  set mix {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]]} {
      error "spares: cannot read the line '$line' of $file"
    }
    lappend mix $line
  }
  close $handle
  if {![llength $mix]} {
    error "spares: $file gives no cells"
  }
  return $mix
}

# Return the groups' centres in microns, from regions given as {name x0 y0 x1 y1 columns rows}:
# the centres of a regular grid of columns by rows over each region, in order.
proc spare_points {regions} {
  set points {}
  foreach region $regions {
    lassign $region name x0 y0 x1 y1 columns rows
    set pitch_x [expr {($x1 - $x0) / double($columns)}]
    set pitch_y [expr {($y1 - $y0) / double($rows)}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list $name [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}]]
      }
    }
  }
  return $points
}

# Create the groups at their centres, placed but not yet legal, and return the new cells' names.
# The tie cells and every spare cell but the flip-flops are kept from repair; the flip-flops stay
# free, since the clock tree builder stops on a flip-flop that is kept.
proc create_spare_groups {block mix_file regions tie_lo most_loads} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set mix [spare_mix $mix_file]
  set tie_master [$db findMaster $tie_lo]
  if {$tie_master eq "NULL"} {
    error "spares: no cell $tie_lo"
  }
  set names {}
  set group 0
  foreach point [spare_points $regions] {
    lassign $point region x y
    set prefix [format "spare_%02d" $group]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set inputs {}
    set cells {}
    foreach entry $mix {
      lassign $entry kind cell count
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "spares: no cell $cell"
      }
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
        if {$inst eq "NULL"} {
          error "spares: cannot create ${prefix}_${kind}_$i"
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
    # tie the inputs low, at most most_loads to a tie cell
    set ties [expr {([llength $inputs] + $most_loads - 1) / $most_loads}]
    for {set i 0} {$i < $ties} {incr i} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$i]
      $tie setLocation {*}$location
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_lo_$i]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $inputs [expr {$i * $most_loads}] [expr {($i + 1) * $most_loads - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $tie
    }
    foreach inst $cells {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend names [$inst getName]
    }
    puts [format "spares: group %s in %s at %.1f %.1f um, %d cells, %d inputs on %d tie cells" \
      $prefix $region $x $y [llength $cells] [llength $inputs] $ties]
    incr group
  }
  puts "spares: [llength $names] cells in $group groups"
  return $names
}

# Report each group's cells and places after legalization.
proc report_spare_groups {block file} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set handle [open $file w]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    puts $handle [format "%s %s %.2f %.2f" $name [$master getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  close $handle
  puts [format "spares: %d cells of %.1f um2" $count $area]
}
